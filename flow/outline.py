#!/usr/bin/env python3
"""Derive the die and core outline from the cell area.

Usage: outline.py SYNTH_STAT OUTLINE_MK [FLOORPLAN_AREA]

The first pass estimates the area from the synthesis statistics: the flops grown to scan
flops, the SRAMs at their LEF outline. The tie cells that the floorplan adds, one per
constant load, are not in those statistics. The second pass takes FLOORPLAN_AREA, written
by flow/floorplan_area.tcl from the first floorplan, which holds the netlist as the
floorplan does (scan flops and tie cells included), and sizes the outline from it.

Rounding: the height is rounded up to a step of 2.16 um first, then the width to the next
site (0.054 um) at that height, so the core area exceeds the area at 53% by less than one
site column, 0.054 um times the height. The utilization is therefore at most 53% and below
it by at most 53% times that column over the core area (0.013 points for this block).
"""
import math
import re
import sys

UTILIZATION = 0.53
ASPECT = 1.125            # core height over width, at most 1.3
SITE = 0.054
# Heights step by 2.16 um, eight rows and 45 M4 tracks, so that SRAMs flush with the south
# and north core edges have their M4 pins on track.
HEIGHT_STEP = 2.16
MARGIN_X = 24 * SITE
MARGIN_Y = HEIGHT_STEP
SRAM = "fakeram_256x64"
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 42.0
BANK_HEIGHT = 2 * SRAM_HEIGHT + 2.016
STREAM_BAND = 20.0
FLOP_AREA = 0.2916        # DFFHQNx1
SCAN_FLOP_AREA = 0.3645   # SDFHx1


def main(stat_path, outline_path, area_path=None):
    text = open(stat_path).read()
    total = float(re.search(r"Chip area for top module '\\?\S+': ([\d.]+)", text).group(1))
    # the per-cell totals of the whole hierarchy
    summary = text[text.rindex("=== design hierarchy ==="):]
    summary = summary[re.search(r"^\s+\d+\s+\S+\s+cells$", summary, re.M).end():]
    macro_count = 0
    flops = 0
    logic = 0
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.E+]+)\s+(\S+)$", summary, re.M):
        if cell == SRAM:
            macro_count += int(count)
            continue
        if not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            continue
        if not cell.startswith(("BUF", "TIE")):
            logic += int(count)
        if re.match(r"DFFHQNx[123]_", cell):
            flops += int(count)
    # Liberty gives the SRAM less area than its LEF outline, which is what the core holds.
    cells = total - sum(float(area) for count, area, cell in
                        re.findall(r"^\s+(\d+)\s+([\d.E+]+)\s+(\S+)$", summary, re.M) if cell == SRAM)
    macro_area = macro_count * SRAM_WIDTH * SRAM_HEIGHT
    scan = flops * (SCAN_FLOP_AREA - FLOP_AREA)
    source = f"estimated from {stat_path}"
    if area_path:
        measured = dict(line.split()[:2] for line in open(area_path) if line.strip())
        cells = float(measured["cells"])
        macro_area = float(measured["macros"])
        scan = 0.0
        source = f"measured on the first floorplan, {measured['ties']} ties included ({area_path})"
    core_area = (cells + scan + macro_area) / UTILIZATION

    height = max(math.sqrt(core_area * ASPECT), 2 * BANK_HEIGHT + STREAM_BAND)
    height = math.ceil(height / HEIGHT_STEP) * HEIGHT_STEP
    width = math.ceil(core_area / height / SITE) * SITE
    ratio = max(height / width, width / height)
    if ratio > 1.3:
        sys.exit(f"outline: aspect ratio {ratio:.2f} is over 1.3")

    die = (0, 0, width + 2 * MARGIN_X, height + 2 * MARGIN_Y)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
    utilization = (cells + scan + macro_area) / (width * height)
    with open(outline_path, "w") as out:
        out.write(f"# written by flow/outline.py, cell area {source}\n")
        out.write(f"# {logic} logic cells, buffers and ties aside\n")
        if area_path:
            out.write(f"# cells {cells:.1f} um2 with scan flops and ties, {macro_count} SRAMs "
                      f"{macro_area:.1f} um2\n")
        else:
            out.write(f"# cells {cells:.1f} um2, scan growth {scan:.1f} um2 ({flops} flops), "
                      f"{macro_count} SRAMs {macro_area:.1f} um2\n")
        column = SITE * height / (width * height)
        out.write(f"# utilization {100 * utilization:.3f}%, rounding allows "
                  f"{100 * UTILIZATION * (1 - 1 / (1 + column)):.3f} points below 53%\n")
        out.write(f"# core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}%, "
                  f"aspect ratio {height / width:.3f}\n")
        out.write("export DIE_AREA = " + " ".join(f"{v:.3f}" for v in die) + "\n")
        out.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")
    print(open(outline_path).read(), end="")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(*sys.argv[1:])
