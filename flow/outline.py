#!/usr/bin/env python3
"""Derive the die and core outline from the cell area.

Usage: outline.py SYNTH_STAT OUTLINE_MK [FLOORPLAN_AREA]
       outline.py --area CELLS
       outline.py --splice DOC OUTLINE_RST RUN

The first pass estimates the cell area from the synthesis statistics, with the flops grown
to scan flops. The second pass takes FLOORPLAN_AREA, written by flow/floorplan_area.tcl from
the first floorplan, which holds the netlist as the floorplan does (scan flops and tie cells
included). Both write OUTLINE_MK and, beside it, the derivation as a table (OUTLINE_RST).
--area prints the derivation for CELLS um2 of standard cells in the floorplan. --splice
puts a second pass's table into DOC between '.. begin generated outline' and
'.. end generated outline'.
"""
import math
import os
import re
import sys

UTILIZATION = 0.53
ASPECT = 1.125            # core height over width, at most 1.3
ASPECT_LIMIT = 1.3
SITE = 0.054
# Heights step by 2.16 um, eight rows and 45 M4 tracks, so that SRAMs flush with the south
# and north core edges have their M4 pins on track.
HEIGHT_STEP = 2.16
MARGIN_X = 24 * SITE
MARGIN_Y = HEIGHT_STEP
SRAM = "fakeram_256x64"
SRAM_COUNT = 16
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 42.0
BANK_WIDTH = 4 * SRAM_WIDTH + 2 * 14.0
BANK_HEIGHT = 2 * SRAM_HEIGHT + 2.016
STREAM_BAND = 20.0
HALO = 1.08
# The north pins keep their x up to 78.6 um from the die's west edge (flow/pins.tcl), and the
# north bank with its halo must stay east of them.
NORTH_PINS_EAST = 78.6
FLOP_AREA = 0.2916        # DFFHQNx1
SCAN_FLOP_AREA = 0.3645   # SDFHx1


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def derive(cells, macro_area):
    """Returns the outline for the cells and macros that the floorplan holds, in um."""
    core_area = (cells + macro_area) / UTILIZATION
    square = math.sqrt(core_area * ASPECT)
    height = round_up(max(square, 2 * BANK_HEIGHT + STREAM_BAND), HEIGHT_STEP)
    width = round_up(core_area / height, SITE)
    ratio = max(height / width, width / height)
    if ratio > ASPECT_LIMIT:
        sys.exit(f"outline: aspect ratio {ratio:.3f} is over {ASPECT_LIMIT}")
    bank_left = MARGIN_X + width - BANK_WIDTH - HALO
    if bank_left <= NORTH_PINS_EAST:
        sys.exit(f"outline: the north bank reaches x = {bank_left:.3f} um, over the north pins")
    return {
        "core_area": core_area, "square": square, "height": height, "width": width,
        "ratio": height / width, "utilization": (cells + macro_area) / (width * height),
        "below": UTILIZATION * SITE / width,
        "die": (0.0, 0.0, width + 2 * MARGIN_X, height + 2 * MARGIN_Y),
        "core": (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height),
        "band": height - 2 * BANK_HEIGHT, "bank_left": bank_left,
    }


def synthesis(stat_path):
    """Returns the standard-cell area, SRAM count, flop count and logic cell count."""
    text = open(stat_path).read()
    total = float(re.search(r"Chip area for top module '\\?\S+': ([\d.]+)", text).group(1))
    # the per-cell totals of the whole hierarchy
    summary = text[text.rindex("=== design hierarchy ==="):]
    summary = summary[re.search(r"^\s+\d+\s+\S+\s+cells$", summary, re.M).end():]
    macros = flops = logic = 0
    macro_liberty = 0.0
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.E+]+)\s+(\S+)$", summary, re.M):
        if cell == SRAM:
            macros += int(count)
            macro_liberty += float(area)
            continue
        if not cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            continue
        if not cell.startswith(("BUF", "TIE")):
            logic += int(count)
        if re.match(r"DFFHQNx[123]_", cell):
            flops += int(count)
    # Liberty gives the SRAM less area than its LEF outline, which is what the core holds.
    return total - macro_liberty, macros, flops, logic


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def table(rows):
    header = ("item", "value", "rule or source")
    widths = [max(len(row[i]) for row in (header,) + tuple(rows)) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def derivation(outline, cells, macro_area, synth=None, measured=None):
    """Returns the rows of the derivation table."""
    rows = []
    if synth:
        synth_cells, _, flops, _ = synth
        scan = flops * (SCAN_FLOP_AREA - FLOP_AREA)
        rows.append(("standard cells at synthesis", f"{number(synth_cells)} um2", "synthesis report"))
        rows.append((f"scan swap, {number(flops)} flops", f"{number(scan)} um2",
                     "SDFHx1 over DFFHQNx1, 0.0729 um2 each"))
        if measured:
            rows.append(("changes at the floorplan", f"{number(cells - synth_cells - scan)} um2",
                         "first floorplan less the above"))
    held = f", {number(int(measured['ties']))} of them ties" if measured else ""
    rows += [
        (f"cells the floorplan holds{held}", f"{number(cells)} um2",
         "first floorplan" if measured else "estimate"),
        (f"{SRAM_COUNT} {SRAM} ({SRAM_WIDTH} x {SRAM_HEIGHT} um)", f"{number(macro_area)} um2", "LEF outline"),
        ("core area", f"{number(outline['core_area'])} um2", f"cells and SRAMs at {UTILIZATION:.0%}"),
        ("core height", f"{outline['height']:.3f} um",
         f"sqrt(core area x {ASPECT}) = {outline['square']:.2f} um, up to {HEIGHT_STEP} um steps"),
        ("core width", f"{outline['width']:.3f} um", f"core area over height, up to {SITE} um sites"),
        ("die", f"{outline['die'][2]:.3f} x {outline['die'][3]:.3f} um",
         f"core and {MARGIN_X:.3f} um west and east, {MARGIN_Y} um south and north"),
        ("die area", f"{number(outline['die'][2] * outline['die'][3])} um2", ""),
        ("aspect ratio", f"{outline['ratio']:.3f}", f"at most {ASPECT_LIMIT}"),
        ("starting utilization", f"{100 * outline['utilization']:.3f}%",
         f"at most {UTILIZATION:.0%}, at most {100 * outline['below']:.3f} points below"),
        ("band between the banks", f"{outline['band']:.3f} um", f"at least {STREAM_BAND} um"),
        ("north bank's west edge with halo", f"{outline['bank_left']:.3f} um",
         f"east of the north pins ({NORTH_PINS_EAST} um)"),
    ]
    return table(rows)


def write(stat_path, outline_path, area_path=None):
    synth = synthesis(stat_path)
    cells, macro_count, flops, logic = synth
    macro_area = macro_count * SRAM_WIDTH * SRAM_HEIGHT
    cells += flops * (SCAN_FLOP_AREA - FLOP_AREA)
    measured = None
    source = f"estimated from {stat_path}"
    if area_path:
        measured = dict(line.split()[:2] for line in open(area_path) if line.strip())
        cells = float(measured["cells"])
        macro_area = float(measured["macros"])
        source = f"measured on the first floorplan, {measured['ties']} ties included ({area_path})"
    outline = derive(cells, macro_area)

    with open(outline_path, "w") as out:
        out.write(f"# written by flow/outline.py, cell area {source}\n")
        out.write(f"# {logic} logic cells, buffers and ties aside\n")
        out.write(f"# cells {cells:.1f} um2 with scan flops and ties, {macro_count} SRAMs {macro_area:.1f} um2\n")
        out.write(f"# utilization {100 * outline['utilization']:.3f}%, rounding allows "
                  f"{100 * outline['below']:.3f} points below 53%\n")
        out.write(f"# core {outline['width']:.3f} x {outline['height']:.3f} um, utilization "
                  f"{100 * outline['utilization']:.1f}%, aspect ratio {outline['ratio']:.3f}\n")
        out.write("export DIE_AREA = " + " ".join(f"{v:.3f}" for v in outline["die"]) + "\n")
        out.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in outline["core"]) + "\n")
    with open(os.path.splitext(outline_path)[0] + ".rst", "w") as out:
        out.write("\n".join(derivation(outline, cells, macro_area, synth, measured)) + "\n")
    print(open(outline_path).read(), end="")


def splice(doc, rst_path, run):
    lines = open(rst_path).read().rstrip("\n").split("\n")
    if "changes at the floorplan" not in "\n".join(lines):
        sys.exit(f"outline: {rst_path} is a first pass, not the floorplan's measured outline")
    text = open(doc).read()
    begin, end = ".. begin generated outline\n", ".. end generated outline\n"
    if text.count(begin) != 1 or text.count(end) != 1:
        sys.exit(f"{doc} needs exactly one '{begin.strip()}' and one '{end.strip()}'")
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    note = f"Written by ``flow/outline.py`` for run {run}."
    open(doc, "w").write(head + begin + "\n" + note + "\n\n" + "\n".join(lines) + "\n\n" + end + tail)
    print(f"outline: table of run {run} written into {doc}")


def main(argv):
    if len(argv) == 2 and argv[0] == "--area":
        cells = float(argv[1])
        macro_area = SRAM_COUNT * SRAM_WIDTH * SRAM_HEIGHT
        print("\n".join(derivation(derive(cells, macro_area), cells, macro_area)))
    elif len(argv) == 4 and argv[0] == "--splice":
        splice(*argv[1:])
    elif len(argv) in (2, 3) and not argv[0].startswith("-"):
        write(*argv)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
