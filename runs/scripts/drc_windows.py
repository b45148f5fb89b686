# ==============================================================================
# drc_windows.py   Windows of the die that sign-off's DRC runs have checked
# ==============================================================================
#
# An analysis of sign-off output folders, not a check. Each DRC run writes one
# clipped GDS a window (drc/window<N>.gds). A window is named by the lower
# left corner, in whole um, of its shapes on the first of GDS layers 21/0,
# 25/0 and 18/0 that it holds. The script prints, for each folder in turn,
# how many windows it checked, how many of them no earlier folder had, and
# the union so far.
#
#   $PYTHON_EXE runs/scripts/drc_windows.py build/signoff/full build/signoff/drc-seed1 ...
#
# It stops with an error on a folder without windows or a window without
# shapes on those layers.
import glob
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for number, datatype in ((21, 0), (25, 0), (18, 0)):
        index = layout.find_layer(db.LayerInfo(number, datatype))
        if index is None:
            continue
        box = db.Box()
        for shape in top.shapes(index).each():
            box += shape.bbox()
        if not box.empty():
            box = box.to_dtype(layout.dbu)
            return (round(box.left), round(box.bottom))
    sys.exit(f"drc_windows: no shape on 21/0, 25/0 or 18/0 in {path}")


def main(folders):
    if not folders:
        sys.exit("drc_windows: name at least one sign-off output folder")
    seen = set()
    for folder in folders:
        paths = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not paths:
            sys.exit(f"drc_windows: no drc/window*.gds in {folder}")
        keys = {window_key(path) for path in paths}
        new = keys - seen
        seen |= keys
        print(f"{folder}: {len(keys)} windows, {len(new)} new, {len(seen)} in all")


if __name__ == "__main__":
    main(sys.argv[1:])
