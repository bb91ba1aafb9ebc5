# Writes a PNG of a placed or routed DEF, showing macros, cells and the M4 and M5 shapes.
# Usage: DEF=build/rxdfe/place.def PNG=doc/placement.png $PYTHON_EXE scripts/layout_image.py
import os

import klayout.db as db
import klayout.lay as lay

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
cell_lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [lef_dir + "asap7_tech_1x_201209.lef"] + [lef_dir + name for name in cell_lefs]
config.produce_routing = False
config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# outline, M4 macro pins and M5 straps only
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = node.source.upper()
    node.visible = "OUTLINE" in source or source.startswith("M4") or source.startswith("M5")
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PNG"], 900, 1000)
