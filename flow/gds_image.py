import os
import pya

layout_path = os.environ["GDS"]
png_path = os.environ["PNG"]
width = int(os.environ.get("WIDTH", "800"))

view = pya.LayoutView()
view.load_layout(layout_path, 0)
view.max_hier()
view.clear_layers()

# LAYERS
# Cell outlines with M5 and M7 routing; the M8 and M9 straps would hide the rest.
colours = {(100, 0): 0xe8e8e8, (50, 0): 0x40a060, (70, 0): 0x8040b0}
for (layer, datatype), colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.frame_color = colour
    properties.transparent = True
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
cell = view.cellview(0).layout().top_cell()
box = cell.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image_with_options(png_path, width, height, 0, 2, 0, box, False)
