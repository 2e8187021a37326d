import os
import sys

import klayout.lay as lay

gds_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(kit_dir, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")

# routing layers M2 to M6 drawn, so that the picture shows the wiring
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()
view.zoom_fit()

box = view.active_cellview().cell.bbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
