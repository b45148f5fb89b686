# ==============================================================================
# eco_reroute.py  Marker check, repair scratch and splice for the ECO route repair
# ==============================================================================

# Run by eco_reroute.tcl with openroad -python. The database helpers
# (loading, wire signatures, wire copy, connectivity) are those of
# eco_route.py.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route import (copy_wire, fail, held_signatures, listed_nets, load, open_terms,  # noqa: E402
                       overlap, placement_signature, read_names, special_signatures, wire_signature)


def shape_boxes(wire):
    """Routing-layer rectangles of a wire, vias included, as (layer, box)."""
    boxes = []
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
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        boxes.append((layer.getName(), (box.xMin() + x, box.yMin() + y,
                                                        box.xMax() + x, box.yMax() + y)))
            else:
                boxes.append((shape.getTechLayer().getName(),
                              (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return boxes


# ------------------------------------------------------------------------------
# Markers of the routed nets
# ------------------------------------------------------------------------------

def markers(eco_db, net_file, partner_file, marker_file, report_dir):
    """drt::check_drc in strips over the routed nets' extent. Every marker
    between a routed net and another net is written to marker_file, and the
    other net, if it is not routed, is added to partner_file."""
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(eco_db)
    design.evalTclString(f"set_thread_count {int(os.environ.get('THREADS', '8'))}")
    block = design.getBlock()
    routed = listed_nets(block, net_file)
    routed_names = {net.getName() for net in routed}

    xs = []
    for net in routed:
        for _, box in shape_boxes(net.getWire()):
            xs += [box[0], box[2]]

    # As in finish: strips seven workers of seven global-routing cells wide,
    # each checked with one worker of margin on both sides, keeping the
    # markers whose box starts inside it
    grid = block.getGCellGrid()
    die = block.getDieArea()
    grid_x = list(grid.getGridX()) + [die.xMax()]
    cells = len(grid_x) - 1
    worker = 7
    strip = 7 * worker
    first = max(0, max(i for i, x in enumerate(grid_x) if x <= min(xs)) - worker)
    last = min(cells, min(i for i, x in enumerate(grid_x) if x >= max(xs)) + worker)

    found = []
    for start in range(first, last, strip):
        end = min(start + strip, last)
        left = grid_x[max(start - worker, 0)]
        right = grid_x[min(end + worker, cells)]
        report = os.path.join(report_dir, "strip.rpt")
        if os.path.exists(report):
            os.remove(report)
        design.evalTclString(f"drt::check_drc -box {{{left} {die.yMin()} {right} {die.yMax()}}} "
                             f"-output_file {report}")
        low = grid_x[start] if start > first else -1
        high = grid_x[end] if end < last else die.xMax() + 1
        if not os.path.exists(report):
            fail(f"check_drc wrote no report for x {left} to {right}")
        with open(report) as handle:
            lines = handle.read().splitlines()
        for index, line in enumerate(lines):
            if not line.strip().startswith("violation type:"):
                continue
            kind = line.split(":", 1)[1].strip()
            sources = lines[index + 1].split()[1:]
            nets = [source[4:] for source in sources if source.startswith("net:")]
            numbers = lines[index + 2].replace("(", " ").replace(")", " ").replace(",", " ").split()
            values = [float(value) for value in numbers if value.replace(".", "", 1).isdigit()]
            layer = lines[index + 2].split()[-1]
            x = int(round(values[0] * block.getDbUnitsPerMicron()))
            if not low <= x < high:
                continue
            found.append((kind, layer, values[:4], nets, sources))

    partners = set(read_names(partner_file)) if os.path.exists(partner_file) else set()
    new = set()
    kept = []
    for kind, layer, values, nets, sources in found:
        if not any(net in routed_names for net in nets):
            continue
        kept.append((kind, layer, values, sources))
        for net in nets:
            if net not in routed_names and net not in partners:
                new.add(net)
    with open(marker_file, "w") as handle:
        for kind, layer, values, sources in kept:
            handle.write(f"{kind.replace(' ', '_')} {layer} {' '.join(f'{v:.4f}' for v in values)} "
                         f"{' '.join(sources)}\n")
    with open(partner_file, "w") as handle:
        for name in sorted(partners | new):
            handle.write(f"{name}\n")
    pairs = sum(1 for _, _, _, sources in kept if sum(s.startswith("net:") for s in sources) > 1)
    print(f"eco route repair: check_drc in x {grid_x[first] / block.getDbUnitsPerMicron():.1f} to "
          f"{grid_x[last] / block.getDbUnitsPerMicron():.1f} um: {len(found)} markers, {len(kept)} on routed "
          f"nets ({pairs} between two nets), {len(new)} new partner nets")


# ------------------------------------------------------------------------------
# Repair scratch: the routed nets and their partners regular
# ------------------------------------------------------------------------------

def hold_near(eco_in, net_file, partner_file, routed_scratch, scratch_out):
    """Scratch copy in which the routed nets keep their wires, and so do the
    partner nets, the held nets that share a marker with them: both stay
    regular, so that the router sees them with every rule of the technology
    LEF. All other nets become special, as in eco_route.py's hold step."""
    db, block = load(eco_in)
    changed = listed_nets(block, net_file)
    changed_names = {net.getName() for net in changed}
    partners = set(read_names(partner_file)) if os.path.getsize(partner_file) else set()
    regular = changed_names | partners

    # The routed nets take the guides of the route that made their wires, so
    # that the router keeps repairs on their path.
    _, source = load(routed_scratch)
    guides = 0
    for net in changed:
        if net.getWire() is None:
            fail(f"routed net {net.getName()} has no wire to repair")
        routed = source.findNet(net.getName())
        if routed is None or not routed.getGuides():
            continue
        net.clearGuides()
        for guide in routed.getGuides():
            layer = block.getTech().findLayer(guide.getLayer().getName())
            via_layer = guide.getViaLayer()
            if via_layer is not None:
                via_layer = block.getTech().findLayer(via_layer.getName())
            odb.dbGuide.create(net, layer, via_layer, guide.getBox(), guide.isCongested())
            guides += 1

    held = 0
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in regular:
            continue
        net.clearGuides()
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire.create(net, "ROUTED")
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                path_shape = odb.dbWirePathShape()
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        odb.dbSBox.create(swire, via, shape.xMin() - via.getBBox().xMin(),
                                          shape.yMin() - via.getBBox().yMin(), "NONE")
                    else:
                        odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                          shape.xMax(), shape.yMax(), "NONE")
                    shapes += 1
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    # As in the hold step: the special signal nets' cell terminals are
    # disconnected, since the router crashes writing access points for them.
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
            for iterm in list(net.getITerms()):
                iterm.disconnect()
    kept = sum(1 for name in partners if block.findNet(name) is not None and not block.findNet(name).isSpecial())
    print(f"eco route repair: {len(changed)} routed nets ({guides} guides), {kept} partner nets kept "
          f"regular, {held} held nets, {shapes} held shapes")
    odb.write_db(db, scratch_out)


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def splice(eco_in, net_file, partner_file, routed_scratch, eco_out, report):
    """The wires of the routed nets and of the partner nets are copied from
    the repaired scratch into the input database. Every other net's wire,
    the special nets and the placement are compared before and after."""
    target_db, target = load(eco_in)
    names = set(read_names(net_file)) | (set(read_names(partner_file)) if os.path.getsize(partner_file) else set())
    nets = [target.findNet(name) for name in sorted(names)]
    if any(net is None for net in nets):
        fail("a routed or partner net is not in the design")
    held_before = held_signatures(target, names)
    special_before = special_signatures(target)
    placement_before = placement_signature(target)

    _, source = load(routed_scratch)
    rows = []
    problems = []
    for net in nets:
        routed = source.findNet(net.getName())
        if routed is None or routed.getWire() is None:
            problems.append(f"{net.getName()} has no wire")
            continue
        missing, islands = open_terms(routed)
        if missing or islands > 1:
            problems.append(f"{net.getName()} ({islands} islands, unreached {missing[:4]})")
            continue
        before = wire_signature(net.getWire()) if net.getWire() is not None else None
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        net.clearGuides()
        copy_wire(routed, net, target)
        after = wire_signature(net.getWire())
        if after != wire_signature(routed.getWire()):
            fail(f"net {net.getName()}: spliced wire differs from the repaired one")
        rows.append((net.getName(), after != before))
    odb.write_db(target_db, eco_out)

    _, check = load(eco_out)
    held_after = held_signatures(check, names)
    changed_held = sorted(name for name, signature in held_before.items()
                          if held_after.get(name, "gone") != signature)
    special_changed = sorted(name for name, signature in special_signatures(check).items()
                             if special_before.get(name) != signature)
    placement_changed = placement_signature(check) != placement_before
    rewired = sorted(name for name, changed in rows if changed)
    with open(report, "w") as handle:
        handle.write(f"input                 {eco_in}\n")
        handle.write(f"output                {eco_out}\n")
        handle.write(f"nets spliced          {len(rows)}\n")
        handle.write(f"wires changed         {len(rewired)}\n")
        handle.write(f"held nets changed     {len(changed_held)}\n")
        handle.write(f"special nets changed  {len(special_changed)}\n")
        handle.write(f"placement changed     {'yes' if placement_changed else 'no'}\n\n")
        for name in rewired:
            handle.write(f"wire changed {name}\n")
        for name in problems:
            handle.write(f"not spliced {name}\n")
    print(f"eco route repair: {len(rows)} nets spliced, {len(rewired)} wires changed, "
          f"{len(changed_held)} held nets changed, {len(special_changed)} special nets changed, "
          f"placement {'changed' if placement_changed else 'unchanged'}")
    if problems:
        problems = [f"{len(problems)} nets not spliced: {problems[:5]}"]
    if changed_held:
        problems.append(f"{len(changed_held)} held nets changed: {changed_held[:5]}")
    if special_changed:
        problems.append(f"{len(special_changed)} special nets changed: {special_changed[:5]}")
    if placement_changed:
        problems.append("instance placement changed")
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    step = sys.argv[1]
    if step == "markers":
        markers(*sys.argv[2:7])
    elif step == "hold_near":
        hold_near(*sys.argv[2:7])
    elif step == "splice":
        splice(*sys.argv[2:8])
    else:
        fail(f"unknown step {step}")
