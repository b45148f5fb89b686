# ==============================================================================
# clock_tree_image.py   Clock trees of the routed database
# ==============================================================================

import collections
import sys

from klayout import db as kdb

from routed_image import Picture, box, clock_trees, read_block, wire_boxes

CLOCK_COLOURS = {
    "lclk": 0x1f5fbf,
    "fclk": 0xd03a2a,
    "cclk": 0x2a9a3a,
}


def lighter(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(channel + (255 - channel) * share) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


odb_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
block = read_block(odb_file)
picture = Picture(block)
micron = block.getDbUnitsPerMicron()

# Layers, from bottom to top
macro_layer = picture.layer(0xf4f4f4, 0x909090)
wire_layers = {}
for trunk in (False, True):
    for gated in (True, False):
        for clock, colour in CLOCK_COLOURS.items():
            shade = lighter(colour, 0.55) if gated else colour
            wire_layers[clock, gated, trunk] = picture.layer(shade, shade, 3 if trunk else 1)
buffer_layers = {clock: picture.layer(colour, 0x000000) for clock, colour in CLOCK_COLOURS.items()}
gate_layer = picture.layer(0xffffff, 0x000000, 2)
outline_layer = picture.layer(0x000000, 0x000000, 1, False)

# Register files
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        picture.shape(macro_layer, box(inst.getBBox()))

# Clock wires
clock_nets, clock_cells = clock_trees(block)
sizes = collections.Counter()
for net, clock, gated, trunk in clock_nets.values():
    sizes[clock, "nets"] += 1
    sizes[clock, "gated nets"] += gated
    for segment in wire_boxes(net):
        picture.shape(wire_layers[clock, gated, trunk], segment)
        sizes[clock, "wire um"] += max(segment.width(), segment.height()) / micron

# Clock cells, as squares for buffers and diamonds for gates and the mux. A
# cell is one or two pixels high, so each is drawn at a fixed size.
buffer_mark = kdb.Box(-micron // 2, -micron // 2, micron // 2, micron // 2)
gate_mark = kdb.Polygon([kdb.Point(0, -micron * 3 // 2), kdb.Point(micron * 3 // 2, 0),
                         kdb.Point(0, micron * 3 // 2), kdb.Point(-micron * 3 // 2, 0)])
for inst, clock, kind in clock_cells:
    sizes[clock, kind] += 1
    centre = box(inst.getBBox()).center()
    if kind == "buffer":
        picture.shape(buffer_layers[clock], buffer_mark.moved(centre.x, centre.y))
    else:
        picture.shape(gate_layer, gate_mark.moved(centre.x, centre.y))

# Ports and the outline
for port in ("lclk", "fclk", "s_cclk"):
    pin = box(block.findBTerm(port).getBPins()[0].getBBox())
    x = min(max(pin.center().x, picture.die.left + 2 * micron), picture.die.right - 14 * micron)
    y = max(pin.center().y, picture.die.bottom + 2 * micron)
    picture.text(port, x, y, 2.2 * micron, backed=True)
picture.shape(outline_layer, picture.die)

line = kdb.Box(0, 0, 4 * micron, micron // 10)
entries = []
for clock in CLOCK_COLOURS:
    entries += [(wire_layers[clock, False, True], f"{clock} trunk", line),
                (wire_layers[clock, False, False], f"{clock} leaf wire", None),
                (wire_layers[clock, True, False], f"{clock} gated subtree", None),
                (buffer_layers[clock], f"{clock} buffer", buffer_mark)]
entries += [(gate_layer, "clock gate or cclk mux", gate_mark), (macro_layer, "register file", None)]
picture.legend(entries, 4)
picture.save(png_file, width)

# Tree sizes
columns = ("nets", "gated nets", "wire um", "buffer", "gate", "mux")
print(f"{'clock':8s}" + "".join(f"{column:>12s}" for column in columns))
for clock in CLOCK_COLOURS:
    print(f"{clock:8s}" + "".join(f"{sizes[clock, column]:12.0f}" for column in columns))
