# Writes a PNG of the routed GDS with the drawn M2 to M7 shapes (doc/layout.png).
# Usage: $PYTHON_EXE flow/layout_image.py GDS LYP PNG
import sys

import klayout.lay as lay

gds, layer_properties, image = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")

shown = tuple(f"M{number} drawing" for number in range(2, 8))
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.name.endswith(shown)
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_fit()
box = view.box()
width = 900
view.save_image(image, width, int(width * box.height() / box.width()))
