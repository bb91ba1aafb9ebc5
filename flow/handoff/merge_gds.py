#!/usr/bin/env python3
"""Hand-off GDS: the final GDS with each empty SRAM cell given its pins from the kit's LEF.

Usage: merge_gds.py FINAL_GDS OUT_GDS

The kit ships no layout of fakeram_256x64, so the flow streams it as an empty cell. Sign-off
takes such a black box as its LEF pins, and the hand-off GDS draws it the same way: each
pin rectangle as metal and as pin shape, and each pin's name as a label, on the platform's
GDS layers. The LEF's obstructions (the whole macro on M1 to M4) are left out, since drawn
as metal they would short every pin.
"""
import os
import sys

import klayout.db as db

MACRO = "fakeram_256x64"
# LEF layer to GDS layers (metal, pin, label), as in the platform's layer map
LAYERS = {"M4": ((40, 0), (40, 251), (40, 2))}


def main(final_gds, out_gds):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    layout = db.Layout()
    layout.read(final_gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "rxdfe":
        sys.exit(f"{final_gds}: top cells {[cell.name for cell in tops]}, not rxdfe alone")
    cell = layout.cell(MACRO)
    if cell is None:
        sys.exit(f"{final_gds} holds no {MACRO} cell")
    if not cell.is_empty():
        sys.exit(f"{final_gds} already holds a layout of {MACRO}; nothing is merged")

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    abstract = db.Layout()
    abstract.read(os.path.join(platform, "lef", f"{MACRO}.lef"), options)
    source = abstract.cell(MACRO)
    scale = abstract.dbu / layout.dbu

    pins = labels = 0
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        name, _, purpose = info.name.partition(".")
        if purpose not in ("PIN", "LABEL"):
            continue
        if name not in LAYERS:
            sys.exit(f"{MACRO} has a pin on {name}, which has no GDS layer here")
        metal, pin, label = (layout.layer(*numbers) for numbers in LAYERS[name])
        for shape in source.shapes(index).each():
            if purpose == "PIN" and not shape.is_text():
                polygon = shape.polygon.transformed(db.ICplxTrans(scale))
                cell.shapes(metal).insert(polygon)
                cell.shapes(pin).insert(polygon)
                pins += 1
            elif purpose == "LABEL" and shape.is_text():
                cell.shapes(label).insert(shape.text.transformed(db.ICplxTrans(scale)))
                labels += 1
    if not pins or not labels:
        sys.exit(f"{MACRO}'s LEF gave {pins} pin shapes and {labels} labels")

    instances = sum(1 for inst in tops[0].each_inst() if inst.cell.name == MACRO)
    layout.write(out_gds)
    print(f"{MACRO}: {pins} pin shapes and {labels} labels from the kit's LEF, {instances} instances")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
