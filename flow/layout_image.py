# Writes a PNG of the routed GDS with the drawn M2 to M4 shapes (doc/layout.png). The supply
# straps on M5 to M7 would hide the signal routing.
# Usage: $PYTHON_EXE flow/layout_image.py GDS LYP PNG
import sys

import klayout.lay as lay

gds, layer_properties, image = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

colors = {"M2 drawing": 0x4a78ff, "M3 drawing": 0xff5a4a, "M4 drawing": 0x48d060}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    shown = [color for key, color in colors.items() if node.name.endswith(key)]
    node.visible = bool(shown)
    if shown:
        node.fill_color = node.frame_color = shown[0]
        node.dither_pattern = 2
    view.set_layer_properties(layer, node)
    layer.next()

box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
width = 900
view.save_image(image, width, int(width * box.height() / box.width()))
