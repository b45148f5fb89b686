# ==============================================================================
# routed_image.py   Floorplan picture of the routed database
# ==============================================================================

import collections
import re
import sys

import odb
from klayout import db as kdb
from klayout import lay

# ------------------------------------------------------------------------------
# Design data
# ------------------------------------------------------------------------------

def read_block(odb_file):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_file)
    return database.getChip().getBlock()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# Each tree is traced from its port through buffers, inverters and clock
# gates. cclk starts at the output of the clock mux (an AO22), which lclk
# reaches through its test input. A trunk net drives tree cells only, and
# every net below a clock gate is part of a gated subtree.
def clock_trees(block):
    nets = {}
    cells = []
    pending = collections.deque()
    for clock in ("lclk", "fclk"):
        pending.append((block.findBTerm(clock).getNet(), clock, False))
    while pending:
        net, clock, gated = pending.popleft()
        if net is None or net.getName() in nets:
            continue
        trunk = True
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("AO22"):
                cells.append((inst, "cclk", "mux"))
                pending.append((output_net(inst), "cclk", False))
            elif master.startswith("ICG"):
                cells.append((inst, clock, "gate"))
                pending.append((output_net(inst), clock, True))
            elif re.match(r"(BUF|INV|HB)", master):
                cells.append((inst, clock, "buffer"))
                pending.append((output_net(inst), clock, gated))
            else:
                trunk = False
        nets[net.getName()] = (net, clock, gated, trunk)
    return nets, cells


def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            if not segment.shape.isVia():
                yield box(segment.shape)


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def unit_name(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


# Most cells are named by synthesis or repair (_39460_, hold10141,
# place9216) and carry no hierarchy. Each of them takes the unit of most of
# its neighbours, spreading out from the cells and nets that are named.
# Nets of more than 32 pins (resets, scan enable, tie-offs) and clock nets
# are left out, as they join every unit.
def cell_units(block, insts, clock_nets):
    units = {}
    for inst in insts:
        unit = unit_name(inst.getName())
        net = output_net(inst)
        if unit is None and net is not None:
            unit = unit_name(net.getName())
        if unit is not None:
            units[inst.getId()] = unit

    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getName() in clock_nets:
            continue
        members = [iterm.getInst().getId() for iterm in net.getITerms()]
        if len(members) > 32:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    pending = [inst.getId() for inst in insts if inst.getId() not in units]
    while pending:
        found = {}
        for member in pending:
            votes = collections.Counter(units[other] for other in neighbours[member] if other in units)
            if votes:
                found[member] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        pending = [member for member in pending if member not in found]
    return units


# Register files by queue, from the wrapper names
def macro_label(name):
    word = re.search(r"u_(\w+)\.u_macro$", name).group(1)
    index = re.search(r"\\\[(\d+)\\\]", name)
    if name.startswith("u_io_queue"):
        word = "io " + word
    elif word == "header":
        word = "request header"
    return word if index is None else f"{word} {index.group(1)}"


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Picture:

    def __init__(self, block):
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / block.getDbUnitsPerMicron()
        self.cell = self.layout.create_cell(block.getName())
        self.styles = {}
        self.texts = []
        self.backings = []
        self.die = box(block.getDieArea())

    def layer(self, fill, frame=None, width=1, filled=True):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles[index] = (fill, frame if frame is not None else fill, width, filled)
        return index

    def shape(self, layer, shape):
        self.cell.shapes(layer).insert(shape)

    # A backed text gets a white box behind it, sized for the view's font.
    def text(self, string, x, y, size, vertical=False, backed=False):
        rotation = kdb.Trans.R90 if vertical else kdb.Trans.R0
        label = kdb.Text(string, kdb.Trans(rotation, int(x), int(y)))
        label.size = int(size)
        self.texts.append(label)
        if backed:
            backing = kdb.Box(int(-0.3 * size), int(-0.3 * size), int(0.9 * size * len(string)), int(1.3 * size))
            self.backings.append(backing.transformed(label.trans))

    # Swatches in rows of a given count below the die
    def legend(self, entries, per_row):
        micron = 1.0 / self.layout.dbu
        column = self.die.width() / per_row
        for position, (layer, string, shape) in enumerate(entries):
            x = self.die.left + (position % per_row) * column
            y = self.die.bottom - (4 + 4 * (position // per_row)) * micron
            swatch = kdb.Box(0, 0, int(4 * micron), int(2 * micron)) if shape is None else shape
            self.shape(layer, swatch.moved(int(x + 2 * micron - swatch.bbox().left), int(y - swatch.bbox().bottom)))
            self.text(string, x + 7.5 * micron, y + 0.1 * micron, 1.8 * micron)

    # Texts go on the top layer, in the view's text colour. The layer's frame
    # colour marks each text's origin, so it is set to the background.
    def save(self, png_file, width):
        backing_layer = self.layer(0xffffff, 0x000000)
        for backing in self.backings:
            self.shape(backing_layer, backing)
        text_layer = self.layer(0x000000, 0xffffff)
        for label in self.texts:
            self.shape(text_layer, label)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index in sorted(self.styles):
            fill, frame, line, filled = self.styles[index]
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index + 1}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = line
            properties.dither_pattern = 0 if filled else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        area = self.cell.bbox().enlarged(int(2 / self.layout.dbu), int(2 / self.layout.dbu))
        view.zoom_box(area.to_dtype(self.layout.dbu))
        view.save_image(png_file, width, int(width * area.height() / area.width()))


# ------------------------------------------------------------------------------
# Floorplan picture
# ------------------------------------------------------------------------------

UNIT_COLOURS = {
    "u_ingress":         0x4e79a7,
    "u_cache_queue":     0xf28e2b,
    "u_io_queue":        0x59a14f,
    "u_egress":          0xe8a0a0,
    "u_slot_return":     0xb07aa1,
    "u_regs":            0xedc948,
    "u_clock_reset":     0x76b7b2,
    "u_error_handshake": 0x9c755f,
}

if __name__ == "__main__":
    odb_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    block = read_block(odb_file)
    picture = Picture(block)
    micron = block.getDbUnitsPerMicron()

    # Layers, from bottom to top
    unit_layers = {unit: picture.layer(colour) for unit, colour in UNIT_COLOURS.items()}
    other_layer = picture.layer(0xc8c8c8)
    clock_cell_layer = picture.layer(0x202020)
    macro_layer = picture.layer(0xeeeeee, 0x000000, 2)
    trunk_layer = picture.layer(0x000000, 0x000000, 1)
    outline_layer = picture.layer(0x000000, 0x000000, 1, False)

    # Cells by unit
    clock_nets, clock_cells = clock_trees(block)
    tree_cells = {inst.getId() for inst, clock, kind in clock_cells}
    insts = [inst for inst in block.getInsts() if inst.getMaster().getType() in ("CORE", "BLOCK")]
    units = cell_units(block, insts, clock_nets)
    counts = collections.Counter()
    for inst in insts:
        if inst.getMaster().isBlock():
            continue
        if inst.getId() in tree_cells:
            layer = clock_cell_layer
            counts["clock tree"] += 1
        else:
            unit = units.get(inst.getId())
            layer = unit_layers.get(unit, other_layer)
            counts[unit if unit in unit_layers else "other"] += 1
        picture.shape(layer, box(inst.getBBox()))
    for name, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{name:20s} {count:7d} cells")

    # Register files
    for inst in insts:
        if inst.getMaster().isBlock():
            outline = box(inst.getBBox())
            picture.shape(macro_layer, outline)
            centre = outline.center()
            picture.text(macro_label(inst.getName()), centre.x + 0.9 * micron,
                         outline.bottom + 1.5 * micron, 2.2 * micron, vertical=True)

    # Clock trunks above the clock gates, and the outline
    for net, clock, gated, trunk in clock_nets.values():
        if trunk and not gated:
            for segment in wire_boxes(net):
                picture.shape(trunk_layer, segment)
    picture.shape(outline_layer, picture.die)

    entries = [(unit_layers[unit], unit, None) for unit in UNIT_COLOURS]
    entries += [(other_layer, "no unit found", None), (clock_cell_layer, "clock buffers and gates", None),
                (macro_layer, "register file", None),
                (trunk_layer, "clock trunk wire", kdb.Box(0, 0, 4 * micron, micron // 10))]
    picture.legend(entries, 4)
    picture.save(png_file, width)
