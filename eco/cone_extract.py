#!/usr/bin/env python3
# ==============================================================================
# cone_extract.py   Fan-in cones of changed registers, from a netlist
# ==============================================================================
"""Usage: cone_extract.py NETLIST START_NETLIST REGISTERS OUTPUT

Reads the flat netlist of the patched synthesis, walks back from the D pin of
each register named in REGISTERS (one per line) to register outputs, macros,
clock cells and ports, and writes the cells found to OUTPUT as lines of

    cell NAME MASTER PIN=NET ...
    register NAME MASTER D=NET QN=NET

where NET is new:NAME for a net inside the cones, or a boundary that the
start database has under its own name (START_NETLIST is its netlist):
pin:INSTANCE/PIN or port:NAME."""

import math
import re
import sys

# Cells that end a cone: flops, latches, clock cells and macros
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
BUFFER = re.compile(r"^BUFx")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}

if len(sys.argv) != 5:
    sys.exit(__doc__)
netlist_file, start_file, register_file, output_file = sys.argv[1:]


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Read the netlist
# ------------------------------------------------------------------------------

text = open(netlist_file).read()
inputs = set()
for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
    for name in names.split(","):
        name = unescape(name)
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)

if re.search(r"^\s*assign\b", text, re.M):
    sys.exit("cone_extract: the netlist has assign statements, which this script does not read")

cells = {}
driver = {}
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
for master, name, body in instance.findall(text):
    if master in {"module", "input", "output", "wire"}:
        continue
    pins = {pin: unescape(net) for pin, net in connection.findall(body)}
    if not pins:
        continue
    name = unescape(name)
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            if net in driver:
                sys.exit(f"cone_extract: net {net} has two drivers")
            driver[net] = (name, pin)

registers = [line.strip() for line in open(register_file) if line.strip() and not line.startswith("#")]
missing = [name for name in registers if name not in cells]
if missing:
    sys.exit(f"cone_extract: registers not in the netlist: {missing}")

# ------------------------------------------------------------------------------
# Walk the cones
# ------------------------------------------------------------------------------

cone = {}
net_token = {}
changed = set(registers)


def token(net):
    if net in net_token:
        return net_token[net]
    if net in inputs:
        result = f"port:{net}"
    elif net in ("1'b0", "1'b1") or net.startswith("1'h"):
        sys.exit(f"cone_extract: constant {net} in a cone")
    elif net not in driver:
        sys.exit(f"cone_extract: net {net} has no driver")
    else:
        name, pin = driver[net]
        master, pins = cells[name]
        if name in changed:
            result = f"new:{net}"
        elif BOUNDARY.match(master):
            result = f"pin:{start_name(name)}/{pin}"
        elif BUFFER.match(master) and pins.get("A") in inputs:
            # Port buffers of the synthesis are the database's port nets.
            result = f"port:{pins['A']}"
        else:
            result = f"new:{net}"
            if name not in cone:
                cone[name] = (master, pins)
                for input_pin, input_net in pins.items():
                    if input_pin not in OUTPUT_PINS:
                        token(input_net)
    net_token[net] = result
    return result


# ------------------------------------------------------------------------------
# Names in the start database
# ------------------------------------------------------------------------------

# Yosys packs the words of a register array into wider words, and how many it
# packs can change with the RTL around it: counter[k][b] holds bit b % E of
# word a + b // E, where E is the element width (the gcd of the packed
# widths) and a the first word packed into k. Such a name is translated
# through the word and bit that it holds.
start_names = set()
for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", open(start_file).read(), re.M):
    start_names.add(unescape(name).replace("\\", ""))

packed = re.compile(r"^(.*)\[(\d+)\]\[(\d+)\]_reg$")


def packing(names):
    families = {}
    for name in names:
        match = packed.match(name)
        if match:
            word_widths = families.setdefault(match.group(1), {})
            word, bit = int(match.group(2)), int(match.group(3))
            word_widths[word] = max(word_widths.get(word, 0), bit + 1)
    result = {}
    for family, word_widths in families.items():
        element = 0
        for width in word_widths.values():
            element = math.gcd(element, width)
        first, address = {}, 0
        for word in sorted(word_widths):
            first[word] = address
            address += word_widths[word] // element
        result[family] = (element, first)
    return result


synth_packing = packing(cells)
start_packing = packing(start_names)


def start_name(name):
    if name in start_names:
        return name
    match = packed.match(name)
    if match and match.group(1) in synth_packing and match.group(1) in start_packing:
        family = match.group(1)
        element, first = synth_packing[family]
        start_element, start_first = start_packing[family]
        if element == start_element:
            word, bit = int(match.group(2)), int(match.group(3))
            address = first[word] + bit // element
            for start_word in sorted(start_first, reverse=True):
                if start_first[start_word] <= address:
                    translated = f"{family}[{start_word}][{(address - start_first[start_word]) * element + bit % element}]_reg"
                    if translated in start_names:
                        return translated
                    break
    sys.exit(f"cone_extract: register {name} has no counterpart in the start netlist")


sys.setrecursionlimit(100000)
for name in registers:
    master, pins = cells[name]
    if "D" not in pins or "QN" not in pins:
        sys.exit(f"cone_extract: register {name} ({master}) has no D and QN")
    token(pins["D"])
    net_token[pins["QN"]] = f"new:{pins['QN']}"

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

with open(output_file, "w") as handle:
    for name in registers:
        master, pins = cells[name]
        handle.write(f"register {name} {master} D={net_token[pins['D']]} QN={net_token[pins['QN']]}\n")
    for name in sorted(cone):
        master, pins = cone[name]
        fields = " ".join(f"{pin}={token(net)}" for pin, net in sorted(pins.items()))
        handle.write(f"cell {name} {master} {fields}\n")

boundaries = sorted({t for t in net_token.values() if not t.startswith("new:")})
print(f"cone_extract: {len(registers)} registers, {len(cone)} cells, {len(boundaries)} boundary nets")
