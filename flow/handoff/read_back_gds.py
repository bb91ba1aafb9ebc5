#!/usr/bin/env python3
"""Reads the hand-off GDS back in KLayout and holds it to the database's figures.

Usage: read_back_gds.py GDS DESIGN_JSON
"""
import json
import sys

import klayout.db as db

MACRO = "fakeram_256x64"


def main(gds, design_json):
    with open(design_json) as stream:
        design = json.load(stream)
    layout = db.Layout()
    layout.read(gds)
    misses = 0

    def judge(condition, message):
        nonlocal misses
        print(("pass: " if condition else "FAIL: ") + message)
        misses += 0 if condition else 1

    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == ["rxdfe"], f"top cell {tops}")
    if tops != ["rxdfe"]:
        return 1
    top = layout.top_cells()[0]

    # No shape, the pins included, may reach past the die edge.
    x0, y0, x1, y1 = design["die_um"]
    box = top.dbbox()
    inside = box.left >= x0 - 0.0005 and box.bottom >= y0 - 0.0005 and box.right <= x1 + 0.0005 and box.top <= y1 + 0.0005
    judge(inside and box.width() > (x1 - x0) * 0.99 and box.height() > (y1 - y0) * 0.99,
          f"extent {box} against the die {x0}, {y0} to {x1}, {y1} um")

    placed = {}
    for inst in top.each_inst():
        placed[inst.cell.name] = placed.get(inst.cell.name, 0) + inst.size()
    wrong = [(master, count, placed.get(master, 0)) for master, count in design["masters"].items()
             if placed.get(master, 0) != count]
    judge(not wrong, f"{sum(design['masters'].values())} cells of {len(design['masters'])} masters placed as in the "
          f"database{', differing: ' + str(wrong[:5]) if wrong else ''}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    judge(not empty, f"no empty cell{': ' + ', '.join(empty[:10]) if empty else ''}")

    ram = layout.cell(MACRO)
    labels = set()
    if ram is not None:
        for index in layout.layer_indexes():
            labels.update(shape.text.string for shape in ram.shapes(index).each() if shape.is_text())
    judge(ram is not None and placed.get(MACRO) == design["masters"].get(MACRO) and len(labels) > 100,
          f"{placed.get(MACRO, 0)} {MACRO} instances, the cell with {len(labels)} pin labels")

    print(f"gds read back: {'pass' if not misses else 'FAIL'}, {len(list(layout.each_cell()))} cells")
    return 1 if misses else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
