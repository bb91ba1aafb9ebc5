"""Area and power breakdown of a final database, by unit and by group.

Usage: breakdown.py CELLS.tsv [POWER_DIR]

CELLS.tsv is written by scripts/breakdown.tcl. POWER_DIR is the power folder of a sign-off
run on the same database (its instances.tsv gives each instance's power on the workload, and
the run's report.json its groups). Every instance must fall in a unit; an unread line fails.
"""
import collections
import json
import os
import re
import sys

# instance names of the multipliers' partial products and carry-save adders (the RTL's
# partial_products and carry_save_adder instances)
MULTIPLIER = re.compile(
    r"/u_(real_by_i|imag_by_q|imag_by_i|real_by_q|difference|product|sine_by_i|sine_by_q|"
    r"cosine_by_i|cosine_by_q|square_i|square_q|scale_i|scale_q|real_sum|imag_sum|"
    r"difference_sum|product_sum|squares|fold|sum_i|sum_q|real_fold|imag_fold)(/|$)")


def unit_of(name):
    """The unit an instance belongs to: its hierarchy with lane and antenna numbers folded."""
    if re.search(r"(^|/)hold\d+$", name):
        return "hold buffers"
    if "/" not in name:
        prefix = re.sub(r"_?\d+$", "", name)
        if prefix.startswith("hold"):
            return "hold buffers"
        if prefix.startswith(("clkload", "clkbuf", "clk_", "cts")):
            return "clock tree"
        if prefix.startswith("constant_tie"):
            return "shared ties"
        if prefix.startswith("_") or "$" in prefix:
            return "top level, other cells"
        return "top-level buffers (" + prefix + ")"
    path = name.rsplit("/", 1)[0]
    path = re.sub(r"\[\d+\]", "[*]", path)
    parts = path.split("/")
    if parts[0] == "lanes[*].correction" and len(parts) > 1:
        return "/".join(parts[:2])
    return parts[0]


def main():
    cells = sys.argv[1]
    power_dir = sys.argv[2] if len(sys.argv) > 2 else None
    area = collections.Counter()
    count = collections.Counter()
    group_area = collections.Counter()
    kind_of = {}
    with open(cells) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "area_um2", "kind"]:
            sys.exit("breakdown: FAIL: unexpected header in " + cells)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit("breakdown: FAIL: unparsed line: " + line)
            name, master, cell_area, kind = fields
            cell_area = float(cell_area)
            kind_of[name] = (kind, master)
            if kind in ("physical", "sram"):
                continue
            unit = unit_of(name)
            area[unit] += cell_area
            count[unit] += 1
            if master.startswith("TIE"):
                group = "tie cells"
            elif unit == "hold buffers":
                group = "hold buffers"
            elif kind in ("register", "clock_gate"):
                group = kind + "s"
            elif MULTIPLIER.search(name):
                group = "multipliers (partial products, carry-save)"
            elif unit == "clock tree":
                group = "clock tree"
            else:
                group = "other logic"
            group_area[group] += cell_area
    total = sum(area.values())
    print("Cell area by unit (lane and antenna copies summed)\n")
    print("%-58s %9s %10s %6s" % ("unit", "cells", "area_um2", "share"))
    for unit, value in area.most_common():
        print("%-58s %9d %10.1f %5.1f%%" % (unit, count[unit], value, 100 * value / total))
    print("%-58s %9d %10.1f" % ("total", sum(count.values()), total))
    print("\nCell area by group\n")
    for group, value in group_area.most_common():
        print("%-58s %10.1f %5.1f%%" % (group, value, 100 * value / total))
    ties = sum(1 for kind, master in kind_of.values() if master.startswith("TIE"))
    holds = sum(1 for name in kind_of if re.search(r"(^|/)hold\d+$", name))
    print("\ntie cells %d, hold buffers %d, registers %d, clock gates %d" % (
        ties, holds, sum(1 for k, _ in kind_of.values() if k == "register"),
        sum(1 for k, _ in kind_of.values() if k == "clock_gate")))
    if not power_dir:
        return
    report = json.load(open(os.path.join(power_dir, "..", "report.json")))
    figures = report["figures"]
    print("\nPower on the workload by group (sign-off's figures)\n")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "power_mw"):
        if key not in figures:
            sys.exit("breakdown: FAIL: report.json has no " + key)
        print("%-30s %8.2f mW" % (key, figures[key]))
    power = collections.Counter()
    with open(os.path.join(power_dir, "instances.tsv")) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("breakdown: FAIL: unparsed power line: " + line)
            name, master = fields[0], fields[1]
            if name not in kind_of:
                sys.exit("breakdown: FAIL: %s is not in %s" % (name, cells))
            kind = kind_of[name][0]
            if kind == "physical":
                continue
            unit = "SRAM macros" if kind == "sram" else unit_of(name)
            power[unit] += float(fields[5]) * 1000
    print("\nInstance power on the workload by unit (mW; the SRAMs' fixed share is not in it)\n")
    for unit, value in power.most_common():
        print("%-58s %8.3f" % (unit, value))
    print("%-58s %8.3f" % ("total", sum(power.values())))


if __name__ == "__main__":
    main()
