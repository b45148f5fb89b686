# ==============================================================================
# eco_reroute.py  Marker check and repair scratch for the ECO route repair
# ==============================================================================

# Run by eco_reroute.tcl with openroad -python. The database helpers, and the
# splice that the repair shares with the route, are those of eco_route.py.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route import (disconnect_special_terms, fail, listed_nets, load, make_special,  # noqa: E402
                       read_names, wire_shapes)


def shape_boxes(wire):
    """Routing-layer rectangles of a wire, vias included, as (layer, box)."""
    return [item for _, _, routing, _ in wire_shapes(wire) for item in routing]


# ------------------------------------------------------------------------------
# Markers of the routed nets
# ------------------------------------------------------------------------------

def markers(eco_db, net_file, partner_file, marker_file, report_dir):
    """drt::check_drc in strips over the routed nets' extent. Every marker on
    a routed or partner net, the nets whose wires the repair may change, is
    written to marker_file, and each other net that it names is added to
    partner_file."""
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
    changing = routed_names | partners
    new = set()
    kept = []
    for kind, layer, values, nets, sources in found:
        if not any(net in changing for net in nets):
            continue
        kept.append((kind, layer, values, sources))
        for net in nets:
            if net not in changing:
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
          f"and partner nets ({pairs} between two nets), {len(new)} new partner nets")


# ------------------------------------------------------------------------------
# Repair scratch: the routed nets and their partners regular
# ------------------------------------------------------------------------------

def hold_near(eco_in, net_file, partner_file, routed_scratch, scratch_out, steer_file):
    """Scratch copy in which the routed nets keep their wires, and so do the
    partner nets, the held nets that share a marker with them: both stay
    regular, so that the router sees them with every rule of the technology
    LEF. All other nets become special, as in eco_route.py's hold step.

    steer_file, unless it is "-", holds the markers found after a round.
    A marker between two nets that were both regular in that round, which
    the router saw and left, becomes an obstruction of its box, less 1 nm on
    each side, on its layer in the scratch copy only, so that the router
    moves a wire off it. A marker box of no width or height is not steered."""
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

    # Corner spacing between two regular wires that drt::check_drc reports
    # but the router's own check does not (three such markers stayed after
    # the first round on run 021's database) is steered by an obstruction
    # in the gap between the two corners.
    steered = 0
    if steer_file != "-":
        units = block.getDbUnitsPerMicron()
        before = set(read_names(steer_file + ".regular"))
        with open(steer_file) as handle:
            for line in handle:
                fields = line.split()
                nets = [field[4:] for field in fields[6:] if field.startswith("net:")]
                if len(nets) < 2 or not all(net in before for net in nets):
                    continue
                layer = block.getTech().findLayer(fields[1])
                if layer is None:
                    fail(f"marker layer {fields[1]} is not in the technology")
                x1, y1, x2, y2 = (int(round(float(value) * units)) for value in fields[2:6])
                if x2 - x1 < 3 or y2 - y1 < 3:
                    continue
                odb.dbObstruction.create(block, layer, x1 + 1, y1 + 1, x2 - 1, y2 - 1)
                steered += 1

    held = 0
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in regular:
            continue
        net.clearGuides()
        shapes += make_special(net)
        held += 1
    disconnect_special_terms(block)
    kept = sum(1 for name in partners if block.findNet(name) is not None and not block.findNet(name).isSpecial())
    print(f"eco route repair: {len(changed)} routed nets ({guides} guides), {kept} partner nets kept "
          f"regular, {held} held nets, {shapes} held shapes, {steered} steering obstructions")
    odb.write_db(db, scratch_out)


STEPS = {"markers": (markers, 5), "hold_near": (hold_near, 6)}

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in STEPS or len(sys.argv) != STEPS[sys.argv[1]][1] + 2:
        fail(f"usage: eco_reroute.py markers (5 arguments) or hold_near (6 arguments), not {sys.argv[1:]}")
    STEPS[sys.argv[1]][0](*sys.argv[2:])
