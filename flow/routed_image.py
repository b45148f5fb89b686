# ==============================================================================
# routed_image.py   Routing picture of the final GDS, drawn by KLayout
# ==============================================================================

import pya

# Signal layers M4 to M7 over the macro outlines; the M8 and M9 mesh would
# hide them.
colours = {40: 0x40a040, 50: 0xc08020, 60: 0x3070d0, 70: 0xc03030}

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 0 and info.layer in colours:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/0@1"
        properties.fill_color = colours[info.layer]
        properties.frame_color = colours[info.layer]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png_file, int(width), int(int(width) * top.bbox().height() / top.bbox().width()))
