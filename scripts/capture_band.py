#!/usr/bin/env python3
"""Capture band of the 52 antenna lanes at SS and FF, as CSV and as a table for the hand-off.

Usage: capture_band.py DESIGN OUT_DIR [SPEF]

DESIGN is a database (.odb), or a netlist (.v), which then needs SPEF.
"""
import csv
import os
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("SS", "FF")


def measure(corner, design, out_dir, spef):
    table = os.path.join(out_dir, f"capture_band_{corner.lower()}.csv")
    log = os.path.join(out_dir, f"capture_band_{corner.lower()}.log")
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ, CORNER=corner, OUT=table, SPEF=spef or "")
    env.pop("ODB", None)
    env.pop("NETLIST", None)
    env["NETLIST" if design.endswith(".v") else "ODB"] = design
    with open(log, "w") as stream:
        result = subprocess.run(
            [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads", "1",
             os.path.join(SCRIPTS, "capture_band.tcl")],
            env=env, stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        verdicts = [line.rstrip() for line in stream if line.startswith(("pass:", "FAIL:"))]
    rows = []
    if os.path.exists(table):
        with open(table) as stream:
            rows = list(csv.DictReader(stream))
    return result.returncode, verdicts, rows, log


def lane_order(lane):
    name = lane.split("_", 1)[1]
    return 12 if name == "frame" else int(name[5:-1])


def main(design, out_dir, spef=None):
    os.makedirs(out_dir, exist_ok=True)
    design = os.path.abspath(design)
    spef = os.path.abspath(spef) if spef else None
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(CORNERS, pool.map(lambda c: measure(c, design, out_dir, spef), CORNERS)))

    # A session exits 1 on a miss, with its table written. One that wrote less than every
    # lane stopped on an error.
    for corner, (code, verdicts, rows, log) in results.items():
        if verdicts:
            print("\n".join(verdicts))
        if len(rows) != 52:
            print(f"FAIL: the {corner} session exited {code} with {len(rows)} of 52 lanes, see {log}")
            return 1
    failed = any(code != 0 for code, _, _, _ in results.values())

    lanes = {}
    spreads = {}
    limit = None
    for corner in CORNERS:
        for row in results[corner][2]:
            key = (int(row["port"]), row["lane"])
            lanes.setdefault(key, {"flop": row["flop"]})[corner] = row
            spreads[(int(row["port"]), corner)] = float(row["spread_ps"])
            limit = float(row["limit_ps"])

    order = sorted(lanes, key=lambda key: (key[0], lane_order(key[1])))
    with open(os.path.join(out_dir, "capture_band.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["port", "lane", "flop"] + [f"{c.lower()}_{f}_ps" for c in CORNERS
                                                    for f in ("delay", "insertion", "band")])
        for key in order:
            entry = lanes[key]
            writer.writerow([key[0], key[1], entry["flop"]] +
                            [entry[c][f"{f}_ps"] for c in CORNERS for f in ("delay", "insertion", "band")])

    source = os.path.basename(spef) if spef else "the placement estimate"
    text = (
        f"Each antenna lane is measured on ``{os.path.basename(design)}`` with parasitics from "
        f"{source}, with the functional constraints and propagated clocks. The delay runs "
        "from the data pin to the capture flop's D pin, and the insertion from the "
        "``rxclkP`` pin to the flop's clock pin. The band value is the delay minus the "
        "insertion. SS takes the late data and the early clock, as setup does, and FF the "
        "early data and the late clock, as hold does. Times are in ps.")
    lines = [".. written by scripts/capture_band.py", "", "Capture band", "============", ""]
    lines += textwrap.wrap(text, 90, break_on_hyphens=False) + [
        "",
        "Ports",
        "-----",
        "",
    ]
    header = ("port", "SS band", "FF band", "limit", "result")
    body = []
    for port in range(4):
        ss, ff = spreads[(port, "SS")], spreads[(port, "FF")]
        result = "pass" if max(ss, ff) <= limit else "miss"
        body.append((str(port), f"{ss:.1f}", f"{ff:.1f}", f"{limit:.0f}", result))
    lines += rst_table(header, body) + ["", "Lanes", "-----", ""]
    header = ("port", "lane", "SS delay", "SS insertion", "SS band", "FF delay", "FF insertion", "FF band")
    body = []
    for key in order:
        entry = lanes[key]
        body.append((str(key[0]), f"``{key[1]}``") + tuple(
            f"{float(entry[c][f + '_ps']):.1f}" for c in CORNERS for f in ("delay", "insertion", "band")))
    lines += rst_table(header, body)
    with open(os.path.join(out_dir, "capture_band.rst"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    misses = [port for port in range(4) if max(spreads[(port, c)] for c in CORNERS) > limit]
    if failed or misses:
        print(f"capture band: FAIL, ports over {limit:.0f} ps: {misses}")
        return 1
    print(f"capture band: pass, every port within {limit:.0f} ps at SS and FF")
    return 0


def rst_table(header, body):
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda row: "  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
