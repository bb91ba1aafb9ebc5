# Draws the die, the SRAMs and the cells that the ECO added and removed.
# Usage: $PYTHON_EXE eco/counters/changed_cells.py CHANGES_DIR PNG
import sys

import klayout.db as db
import klayout.lay as lay

changes_dir, png = sys.argv[1], sys.argv[2]

layout = db.Layout()
top = layout.create_cell("rxdfe_eco_counters")
die_layer = layout.layer(1, 0, "die")
macro_layer = layout.layer(2, 0, "SRAM")
added_layer = layout.layer(3, 0, "added")
removed_layer = layout.layer(4, 0, "removed")

units = 1000
with open(f"{changes_dir}/outline.txt") as outline:
    for line in outline:
        fields = line.split()
        if fields[0] == "die":
            units = int(fields[5])
            layout.dbu = 1.0 / units
            x0, y0, x1, y1 = map(int, fields[1:5])
            edge = units // 2
            for box in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
                top.shapes(die_layer).insert(db.Box(*box))
        else:
            top.shapes(macro_layer).insert(db.Box(*map(int, fields[1:5])))

# Cells are drawn 1.5 um square around their centre, so that a single gate shows.
mark = int(0.75 * units)
with open(f"{changes_dir}/changed_cells.txt") as changes:
    for line in changes:
        fields = line.split()
        change, kind = fields[0], fields[-7]
        if kind != "logic" or change not in ("added", "removed"):
            continue
        x_min, y_min, x_max, y_max = map(int, fields[-4:])
        x, y = (x_min + x_max) // 2, (y_min + y_max) // 2
        layer = added_layer if change == "added" else removed_layer
        top.shapes(layer).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for layer_index, color in ((die_layer, 0x000000), (macro_layer, 0x909090), (removed_layer, 0x2060ff),
                           (added_layer, 0xe02020)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 1000)
