# ==============================================================================
# eco_route.py   Held-net scratch database and wire splice for ECO routes
# ==============================================================================

import hashlib
import os
import sys

import odb


def fail(message):
    print(f"[ERROR] eco route: {message}", flush=True)
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle]
    return [name for name in names if name and not name.startswith("#")]


def listed_nets(block, path):
    names = read_names(path)
    if not names:
        fail(f"{path} names no net")
    nets = []
    missing = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            missing.append(name)
        elif net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            fail(f"listed net {name} is a supply or special net")
        else:
            nets.append(net)
    if missing:
        fail(f"{len(missing)} listed nets are not in the design: {missing[:10]}")
    return nets


# dbWireDecoder.getRect returns its deltas through references, which the
# Python binding cannot pass, so patches are read from the raw wire data:
# a rectangle opcode (14) followed by three operands.
RECT_OPCODE = 14


def wire_rects(wire):
    return [tuple(wire.getData(index + offset) for offset in range(4))
            for index in range(wire.length())
            if wire.getOpcode(index) & 0x1f == RECT_OPCODE]


def wire_signature(wire):
    """Decoded wire as text: every opcode with its layer, via, terminal and values."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    rects = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            items.append(f"{opcode}:{decoder.getLayer().getName()}:{decoder.getWireType()}")
        elif opcode == odb.dbWireDecoder.JUNCTION:
            items.append(f"J:{decoder.getJunctionValue()}:{decoder.getWireType()}")
        elif opcode == odb.dbWireDecoder.POINT:
            items.append(f"P:{decoder.getPoint()}")
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            items.append(f"E:{decoder.getPoint_ext()}")
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            items.append(f"V:{via.getName()}:{[str(box.getBox()) for box in via.getBoxes()]}")
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            items.append(f"T:{decoder.getTechVia().getName()}")
        elif opcode == odb.dbWireDecoder.RECT:
            if rects is None:
                rects = iter(wire_rects(wire))
            items.append(f"R:{next(rects)}")
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            items.append(f"I:{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        elif opcode == odb.dbWireDecoder.BTERM:
            items.append(f"B:{decoder.getBTerm().getName()}")
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            items.append(f"U:{rule.getNonDefaultRule().getName()}:{rule.getLayer().getName()}")
        else:
            items.append(f"X{opcode}")
    return hashlib.sha1("\n".join(items).encode()).hexdigest()


def wire_shapes(wire):
    """Each shape of a wire as (via, origin, routing rectangles, all
    rectangles) for a via and (None, layer, ...) for a segment, the
    rectangles as (layer name, box), a via's on each of its layers."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x = shape.xMin() - via.getBBox().xMin()
                y = shape.yMin() - via.getBBox().yMin()
                group = [(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                         for box in via.getBoxes() if box.getTechLayer() is not None]
                shapes.append((via, (x, y), [(layer.getName(), box) for layer, box in group
                                             if layer.getType() == "ROUTING"],
                               [(layer.getName(), box) for layer, box in group]))
            else:
                # The shape belongs to the iterator, so only its values are kept.
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                layer = shape.getTechLayer()
                shapes.append((None, layer, [(layer.getName(), box)], [(layer.getName(), box)]))
    return shapes


def make_special(net, on_box=None):
    """The net's wire becomes special boxes (segments, vias) of a special net;
    on_box(layer name, box) sees each routing-layer rectangle. Returns the
    number of shapes."""
    wire = net.getWire()
    count = 0
    if wire is not None:
        swire = odb.dbSWire.create(net, "ROUTED")
        for via, place, routing, _ in wire_shapes(wire):
            if via is not None:
                odb.dbSBox.create(swire, via, place[0], place[1], "NONE")
            else:
                box = routing[0][1]
                odb.dbSBox.create(swire, place, box[0], box[1], box[2], box[3], "NONE")
            if on_box is not None:
                for layer, box in routing:
                    on_box(layer, box)
            count += 1
        odb.dbWire.destroy(wire)
    net.setSpecial()
    return count


def disconnect_special_terms(block):
    """The detailed router finds no access point on a terminal of a special
    signal net and then crashes while writing access points back
    (odb::dbITerm::setAccessPoint). The held nets' cell terminals are
    disconnected in the scratch copy, so their pins stand as plain
    obstructions. Ports stay connected, as the router's reader crashes on a
    port without a net."""
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
            for iterm in list(net.getITerms()):
                iterm.disconnect()


def held_signatures(block, changed):
    signatures = {}
    for net in block.getNets():
        name = net.getName()
        if name in changed or net.isSpecial():
            continue
        wire = net.getWire()
        signatures[name] = wire_signature(wire) if wire is not None else None
    return signatures


def special_signatures(block):
    signatures = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        boxes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                via = box.getBlockVia() or box.getTechVia()
                boxes.append(f"{layer.getName() if layer else ''}:{via.getName() if via else ''}:"
                             f"{box.xMin()},{box.yMin()},{box.xMax()},{box.yMax()}")
        signatures[net.getName()] = hashlib.sha1("\n".join(sorted(boxes)).encode()).hexdigest()
    return signatures


def placement_signature(block):
    digest = hashlib.sha1()
    for inst in block.getInsts():
        x, y = inst.getLocation()
        digest.update(f"{inst.getName()}:{inst.getMaster().getName()}:{x},{y}:"
                      f"{inst.getOrient()}:{inst.getPlacementStatus()}\n".encode())
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

def hold(eco_in, net_file, scratch_out):
    db, block = load(eco_in)
    changed = listed_nets(block, net_file)
    changed_names = {net.getName() for net in changed}

    rewired = 0
    for net in changed:
        net.clearGuides()
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            rewired += 1
    if rewired:
        print(f"eco route: {rewired} listed nets carried wire, which was taken up")

    # Pin shapes of the changed nets, bucketed on a 1 um grid, to find held
    # wiring that lies on them
    # A pin is reached through a via to the layer above, so wiring on that
    # layer within one of its pitches of the pin blocks it as well.
    bucket = block.getDbUnitsPerMicron()
    tech = db.getTech()
    pins = {}

    def add_pin(layer_name, box, name, net_name):
        for x in range(box[0] // bucket, box[2] // bucket + 1):
            for y in range(box[1] // bucket, box[3] // bucket + 1):
                pins.setdefault((layer_name, x, y), []).append((box, name, net_name))

    # With ECO_CELLS, only the pins of the cells that the ECO placed are
    # checked, since a start cell's pin already has its access.
    placed = None
    if os.environ.get("ECO_CELLS"):
        placed = set(read_names(os.environ["ECO_CELLS"]))
    for net in changed:
        for iterm in net.getITerms():
            if placed is not None and iterm.getInst().getName().replace("\\", "") not in placed:
                continue
            name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            for layer, rect in iterm.getGeometries():
                if layer is None or layer.getType() != "ROUTING":
                    continue
                box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                add_pin(layer.getName(), box, name, net.getName())
                above = tech.findRoutingLayer(layer.getRoutingLevel() + 1)
                if above is not None:
                    halo = above.getPitch()
                    add_pin(above.getName(), (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo),
                            name, net.getName())
    blocked = set()
    blockers = set()

    def check_pins(net, layer_name, box):
        for x in range(box[0] // bucket, box[2] // bucket + 1):
            for y in range(box[1] // bucket, box[3] // bucket + 1):
                for pin_box, pin, pin_net in pins.get((layer_name, x, y), ()):
                    if overlap(pin_box, box):
                        blocked.add(f"{pin} ({pin_net}) under {net.getName()} on {layer_name}")
                        blockers.add(net.getName())

    # The router routes every regular net that has terminals and leaves
    # special nets alone, treating their shapes as fixed. Each held net
    # therefore becomes special, with its wire, vias and patches as
    # special boxes, so that the new routes keep their spacing to it.
    held = 0
    shapes = 0
    unrouted = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed_names:
            continue
        net.clearGuides()
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() > 1 and net.getSigType() not in ("POWER", "GROUND"):
                unrouted.append(net.getName())
            net.setSpecial()
            continue
        shapes += make_special(net, lambda layer, box, net=net: check_pins(net, layer, box))
        held += 1
    disconnect_special_terms(block)
    # The router checks no fixed shape against another, so a moved or new
    # cell whose pin lies under held wiring would come out shorted.
    # A new cell placed in filler space can have a pin under a wire that ran
    # over the fillers. Such a blocking net is added to the list and routed
    # again whole, and the caller starts over with the longer list (exit 3).
    if blocked:
        print(f"eco route: {len(blocked)} pins of listed nets lie under held wiring of "
              f"{len(blockers)} nets, which are added to the list: {sorted(blocked)[:5]}")
        with open(net_file, "a") as handle:
            for name in sorted(blockers):
                handle.write(f"{name}\n")
        sys.exit(3)
    if unrouted:
        print(f"eco route: {len(unrouted)} unlisted nets have no wire and stay unrouted: {unrouted[:10]}")
    print(f"eco route: {len(changed)} nets to route, {held} held nets, {shapes} held shapes")
    odb.write_db(db, scratch_out)


# ------------------------------------------------------------------------------
# Connectivity of a routed net
# ------------------------------------------------------------------------------

def overlap(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def open_terms(net):
    """Terminals that the net's wire does not reach, and its count of wire
    islands, pieces joined by a terminal's shapes counting as one."""
    boxes = [group for _, _, _, group in wire_shapes(net.getWire())]

    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i in range(len(boxes)):
        for j in range(i + 1, len(boxes)):
            if root(i) == root(j):
                continue
            if any(layer_a == layer_b and overlap(box_a, box_b)
                   for layer_a, box_a in boxes[i] for layer_b, box_b in boxes[j]):
                parent[root(i)] = root(j)
    missing = []
    terms = []
    for iterm in net.getITerms():
        pins = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                for layer, rect in iterm.getGeometries() if layer is not None]
        terms.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", pins))
    for bterm in net.getBTerms():
        pins = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        terms.append((bterm.getName(), pins))

    reached = set()
    for name, pins in terms:
        hits = {root(i) for i, group in enumerate(boxes)
                for layer_a, box_a in group for layer_b, box_b in pins
                if layer_a == layer_b and overlap(box_a, box_b)}
        if not hits:
            missing.append(name)
        reached |= hits

        # A terminal's own shapes join the wire pieces that land on it.
        hits = sorted(hits)
        for other in hits[1:]:
            if root(other) != root(hits[0]):
                parent[root(other)] = root(hits[0])
    islands = len({root(i) for i in range(len(boxes))})
    return missing, islands


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def copy_wire(source_net, target_net, target_block):
    tech = target_block.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    rects = iter(wire_rects(source_net.getWire()))

    def layer_of():
        return tech.findLayer(decoder.getLayer().getName())

    def path_rule():
        # A wire under a non-default rule carries its rule right after the
        # opcode that starts the path.
        if decoder.peek() != odb.dbWireDecoder.RULE:
            return None
        decoder.next()
        source_rule = decoder.getRule()
        rule = target_block.findNonDefaultRule(source_rule.getNonDefaultRule().getName())
        return rule.getLayerRule(tech.findLayer(source_rule.getLayer().getName()))

    def block_via(source_via):
        via = target_block.findVia(source_via.getName())
        if via is None:
            via = odb.dbVia.copy(target_block, source_via)
        return via

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer, wire_type = layer_of(), decoder.getWireType()
            rule = path_rule()
            if rule is None:
                encoder.newPath(layer, wire_type)
            else:
                encoder.newPath(layer, wire_type, rule)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            junction, wire_type = junctions[decoder.getJunctionValue()], decoder.getWireType()
            rule = path_rule()
            if rule is None:
                encoder.newPath(junction, wire_type)
            else:
                encoder.newPath(junction, wire_type, rule)
        elif opcode in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            junction, layer, wire_type = junctions[decoder.getJunctionValue()], layer_of(), decoder.getWireType()
            rule = path_rule()
            start = encoder.newPathShort if opcode == odb.dbWireDecoder.SHORT else encoder.newPathVirtualWire
            if rule is None:
                start(junction, layer, wire_type)
            else:
                start(junction, layer, wire_type, rule)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*next(rects))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = target_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"net {source_net.getName()}: wire opcode {opcode} cannot be copied")
    encoder.end()


def splice(eco_in, net_file, routed_scratch, eco_out, report):
    target_db, target = load(eco_in)
    changed = listed_nets(target, net_file)
    changed_names = {net.getName() for net in changed}
    held_before = held_signatures(target, changed_names)
    special_before = special_signatures(target)
    placement_before = placement_signature(target)

    source_db, source = load(routed_scratch)
    rows = []
    unrouted = []
    for net in changed:
        routed = source.findNet(net.getName())
        if routed is None or routed.getWire() is None:
            unrouted.append(net.getName())
            continue
        missing, islands = open_terms(routed)
        if missing or islands > 1:
            unrouted.append(f"{net.getName()} ({islands} islands, unreached {missing[:4]})")
            continue
        before = None
        if net.getWire() is not None:
            before = wire_signature(net.getWire())
            odb.dbWire.destroy(net.getWire())
        net.clearGuides()
        copy_wire(routed, net, target)
        after = wire_signature(net.getWire())
        if after != wire_signature(routed.getWire()):
            fail(f"net {net.getName()}: spliced wire differs from the routed one")
        rows.append((net.getName(), net.getITermCount() + net.getBTermCount(),
                     net.getWire().getLength() / target.getDbUnitsPerMicron(), after != before))

    odb.write_db(target_db, eco_out)

    # The written database is read back, so that the comparison covers
    # exactly what was stored.
    check_db, check = load(eco_out)
    held_after = held_signatures(check, changed_names)
    changed_held = sorted(name for name, signature in held_before.items()
                          if held_after.get(name, "gone") != signature)
    special_changed = sorted(name for name, signature in special_signatures(check).items()
                             if special_before.get(name) != signature)
    placement_changed = placement_signature(check) != placement_before

    length = sum(row[2] for row in rows)
    with open(report, "w") as handle:
        handle.write(f"input          {eco_in}\n")
        handle.write(f"output         {eco_out}\n")
        handle.write(f"nets listed    {len(changed)}\n")
        handle.write(f"nets routed    {len(rows)}\n")
        handle.write(f"wires changed  {sum(1 for row in rows if row[3])}\n")
        handle.write(f"nets unrouted  {len(unrouted)}\n")
        handle.write(f"wire length    {length:.1f} um\n")
        handle.write(f"held nets      {len(held_before)}\n")
        handle.write(f"held changed   {len(changed_held)}\n")
        handle.write(f"special nets changed  {len(special_changed)}\n")
        handle.write(f"placement changed     {'yes' if placement_changed else 'no'}\n\n")
        handle.write(f"{'net':60s} {'pins':>5s} {'length um':>10s} {'wire':>8s}\n")
        for name, pins, wire_length, rewired in sorted(rows):
            handle.write(f"{name:60s} {pins:5d} {wire_length:10.2f} {'changed' if rewired else 'same':>8s}\n")
        for name in unrouted:
            handle.write(f"unrouted {name}\n")
        for name in changed_held:
            handle.write(f"held net changed {name}\n")
    print(f"eco route: {len(rows)} of {len(changed)} nets routed, "
          f"{sum(1 for row in rows if row[3])} wires changed, {length:.1f} um, "
          f"{len(changed_held)} held nets changed, {len(special_changed)} special nets changed, "
          f"placement {'changed' if placement_changed else 'unchanged'}")

    problems = []
    if unrouted:
        problems.append(f"{len(unrouted)} listed nets are not routed: {unrouted[:5]}")
    if changed_held:
        problems.append(f"{len(changed_held)} held nets changed: {changed_held[:5]}")
    if special_changed:
        problems.append(f"{len(special_changed)} special nets changed: {special_changed[:5]}")
    if placement_changed:
        problems.append("instance placement changed")
    if problems:
        fail("; ".join(problems))


# ------------------------------------------------------------------------------
# Markers on the spliced database
# ------------------------------------------------------------------------------

def check(eco_out, net_file, drc_report, marker_file, margin_um):
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(eco_out)
    block = design.getBlock()
    changed = listed_nets(block, net_file)
    changed_names = {net.getName() for net in changed}

    xs = []
    ys = []
    for net in changed:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while paths.getNextShape(path_shape):
                xs += [path_shape.shape.xMin(), path_shape.shape.xMax()]
                ys += [path_shape.shape.yMin(), path_shape.shape.yMax()]
    # Nets that were lifted off new pins can span the die, and a whole-die
    # check took 49 GB, so with ECO_CELLS the box is the placed cells'
    # window. Finish checks the whole die in strips.
    if os.environ.get("ECO_CELLS"):
        placed = set(read_names(os.environ["ECO_CELLS"]))
        xs = []
        ys = []
        for inst in block.getInsts():
            if inst.getName().replace("\\", "") in placed:
                inst_box = inst.getBBox()
                xs += [inst_box.xMin(), inst_box.xMax()]
                ys += [inst_box.yMin(), inst_box.yMax()]
    margin = int(float(margin_um) * block.getDbUnitsPerMicron())
    die = block.getDieArea()
    box = (max(min(xs) - margin, die.xMin()), max(min(ys) - margin, die.yMin()),
           min(max(xs) + margin, die.xMax()), min(max(ys) + margin, die.yMax()))
    design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {drc_report}")

    markers = []
    total = 0
    with open(drc_report) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if not line.strip().startswith("violation type:"):
            continue
        total += 1
        sources = lines[index + 1].split()[1:]
        nets = [source[4:] for source in sources if source.startswith("net:")]
        bbox = lines[index + 2]
        if not any(net in changed_names for net in nets):
            continue
        numbers = bbox.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
        values = [float(value) for value in numbers if value.replace(".", "").isdigit()]
        layer = bbox.split()[-1]
        markers.append((line.split(":", 1)[1].strip().replace(" ", "_"), layer, values[:4],
                        [net for net in nets if net in changed_names]))
    with open(marker_file, "w") as handle:
        for kind, layer, values, nets in markers:
            handle.write(f"{kind} {layer} {' '.join(f'{v:.4f}' for v in values)} {' '.join(nets)}\n")
    print(f"eco route: check_drc in ({' '.join(f'{v / block.getDbUnitsPerMicron():.1f}' for v in box)}) um: "
          f"{total} markers, {len(markers)} on routed nets")


# ------------------------------------------------------------------------------
# Entry
# ------------------------------------------------------------------------------

if __name__ == "__main__":
    step = sys.argv[1]
    if step == "hold":
        hold(*sys.argv[2:5])
    elif step == "splice":
        splice(*sys.argv[2:7])
    elif step == "check":
        check(*sys.argv[2:7])
    else:
        fail(f"unknown step {step}")
