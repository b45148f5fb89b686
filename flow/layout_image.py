# ==============================================================================
# layout_image.py   Placement picture of a DEF, drawn by KLayout
# ==============================================================================

import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.dbu = 0.001
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (236/0)"

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

# One flat cell: standard cells, macros, pins and the outline as boxes
picture = pya.Layout()
picture.dbu = design.dbu
cell = picture.create_cell("placement")
colours = {}
layers = {}
for name, colour in (("cells", 0x8890a0), ("macros", 0x3060c0), ("pins", 0xd02020), ("outline", 0x000000)):
    layers[name] = picture.layer(len(layers) + 1, 0)
    colours[layers[name]] = colour

for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_75t_" in name:
        cell.shapes(layers["cells"]).insert(instance.bbox())
    elif name.startswith("fakeregfile"):
        cell.shapes(layers["macros"]).insert(instance.bbox())
for index in design.layer_indexes():
    if (design.get_info(index).layer, design.get_info(index).datatype) in ((40, 251), (50, 251), (60, 251), (70, 251)):
        for shape in top.shapes(index).each():
            cell.shapes(layers["pins"]).insert(shape.bbox().enlarged(400, 400))
cell.shapes(layers["outline"]).insert(pya.Box(top.bbox()))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.add_missing_layers()
for properties in view.each_layer():
    properties.fill_color = colours[properties.layer_index()]
    properties.frame_color = colours[properties.layer_index()]
    properties.dither_pattern = 1 if properties.layer_index() == layers["outline"] else 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) / 2))
