# ==============================================================================
# stream_gds.py   Final DEF and kit cell layouts merged into GDS
# ==============================================================================

import os
import re
import sys
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# The technology's layer map, with every LEF named by its full path: paths
# in the .lyt count from the DEF's folder, and a missing LEF costs the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells keep only what the kit's GDS holds. The LEF views are cleared, the
# vias that the DEF made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# The register files have no layout in the kit and stay black boxes. Any
# other empty cell is an error.
black_boxes = re.compile(black_box_pattern)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if black_boxes.fullmatch(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {design}")
        errors += 1

merged.write(gds_file)
print(f"{gds_file}: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
