# ==============================================================================
# eco_image.py   Picture of the ECO's change on its final database
# ==============================================================================

# openroad -python eco/eco_image.py START.odb FINAL.odb CELLS_ADDED PNG WIDTH
# Draws the die, the register files and the standard cells in grey, the
# cells that the ECO added in red, and the wires that differ from the start
# database: those of nets whose pins changed, and of the other nets that the
# ECO's route or its repair moved.

import os
import sys

from klayout import db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco_route import load, read_names, wire_signature, wire_shapes  # noqa: E402
from routed_image import Picture, box, macro_label  # noqa: E402

if __name__ == "__main__":
    if len(sys.argv) != 6:
        print("usage: eco_image.py START.odb FINAL.odb CELLS_ADDED PNG WIDTH")
        sys.exit(1)
    start_file, final_file, added_file, png_file, width = sys.argv[1:6]
    _, start = load(start_file)
    _, block = load(final_file)
    added = {name.replace("\\", "") for name in read_names(added_file)}
    micron = block.getDbUnitsPerMicron()

    picture = Picture(block)
    cell_layer = picture.layer(0xd8d8d8)
    macro_layer = picture.layer(0xeeeeee, 0x000000, 2)
    moved_layer = picture.layer(0x2f6fb0)
    pin_layer = picture.layer(0xf28e2b)
    added_layer = picture.layer(0xd62728)
    outline_layer = picture.layer(0x000000, 0x000000, 1, False)

    counts = {"added": 0, "pins changed": 0, "moved": 0}
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if inst.getMaster().isBlock():
            outline = box(inst.getBBox())
            picture.shape(macro_layer, outline)
            picture.text(macro_label(inst.getName()), outline.center().x + 0.9 * micron,
                         outline.bottom + 1.5 * micron, 2.2 * micron, vertical=True)
        elif inst.getName().replace("\\", "") in added:
            picture.shape(added_layer, box(inst.getBBox()).enlarged(int(0.3 * micron), int(0.3 * micron)))
            counts["added"] += 1
        elif kind == "CORE":
            picture.shape(cell_layer, box(inst.getBBox()))
    if counts["added"] != len(added):
        print(f"eco image: {counts['added']} of {len(added)} added cells found")
        sys.exit(1)

    # A net whose terminals changed is drawn in orange, a net that only
    # moved in blue. Wires are widened to stay visible at the picture's scale.
    grow = int(0.15 * micron)
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        before = start.findNet(net.getName())
        old_wire = before.getWire() if before is not None else None
        if old_wire is not None and wire_signature(old_wire) == wire_signature(net.getWire()):
            continue
        terms = sorted(f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in net.getITerms())
        old_terms = sorted(f"{t.getInst().getName()}/{t.getMTerm().getName()}"
                           for t in before.getITerms()) if before is not None else None
        layer = moved_layer if terms == old_terms else pin_layer
        counts["moved" if terms == old_terms else "pins changed"] += 1
        for _, _, routing, _ in wire_shapes(net.getWire()):
            for _, rect in routing:
                picture.shape(layer, kdb.Box(*rect).enlarged(grow, grow))
    picture.shape(outline_layer, picture.die)
    print(f"eco image: {counts['added']} cells added, {counts['pins changed']} nets with changed pins, "
          f"{counts['moved']} nets moved")

    picture.legend([(added_layer, f"cell added ({counts['added']})", None),
                    (pin_layer, f"wire of a net whose pins changed ({counts['pins changed']})", None),
                    (moved_layer, f"wire moved, pins unchanged ({counts['moved']})", None),
                    (macro_layer, "register file", None)], 2)
    picture.save(png_file, int(width))
