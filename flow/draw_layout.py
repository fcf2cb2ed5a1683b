# Picture of the routed block from its GDS
# klayout -zz -r flow/draw_layout.py -rd gds_file=GDS -rd png_file=PNG -rd kit_dir=DIR
import os

import pya

kit_dir = globals().get("kit_dir") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
width = int(globals().get("width") or 1600)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(kit_dir, "KLayout/asap7.lyp"))
# Only the signal layers of the top cell are drawn: at this scale the cells' own
# layers would cover it.
colours = {
    (20, 0): 0x4a7bd0, (30, 0): 0x3fa34d, (40, 0): 0xe08a1e, (50, 0): 0xc8372d,
    (60, 0): 0x7b4fb5, (70, 0): 0x1a9a9a,
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in colours
    if key in colours:
        properties.fill_color = 0xff000000 | colours[key]
        properties.frame_color = 0xff000000 | colours[key]
        properties.dither_pattern = 0
        properties.transparent = False
    view.set_layer_properties(layer, properties)
    layer.next()
view.min_hier_levels = 0
view.max_hier_levels = 1

box = view.active_cellview().cell.dbbox()
height = max(100, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png_file, width, height)
print(f"draw_layout: {png_file}, {width} x {height}")
