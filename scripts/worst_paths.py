#!/usr/bin/env python3
"""Print the worst paths of a sign-off timing report as an rst table.

Usage: worst_paths.py REPORT COUNT

REPORT is a setup.rpt or hold.rpt that `signoff run` writes under timing/MODE/CORNER. Each
path gives its start, end and slack, and the stage that dominates it: the cell or net arc with
the largest delay after the startpoint (a register's clock pin or an input port). A report
without paths, or a path whose slack can't be read, fails.
"""
import re
import sys


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            sys.exit(f"worst_paths: unparsed path from {start}")
        # data arrival: the lines after the launch clock's register pin up to 'data arrival time'
        arrival = block[:block.index("data arrival time")]
        lines = re.findall(r"^\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?: \((\S+)\))?$",
                           arrival, re.M)
        worst = ("", 0.0)
        launched = False
        for delay, _time, pin, cell in lines:
            if not launched:
                # the data path starts at the startpoint: a register's clock pin or an input port
                if pin == start or pin.startswith(start + "/"):
                    launched = True
                continue
            if float(delay) > worst[1]:
                worst = (f"{pin} ({cell})" if cell else pin, float(delay))
        yield start, end.group(1), float(slack.group(1)), worst


def main(report, count):
    text = open(report).read()
    found = sorted(paths(text), key=lambda p: p[2])
    if not found:
        sys.exit(f"worst_paths: no path in {report}")
    rows = [("start", "end", "slack (ps)", "dominant stage")]
    for start, end, slack, (stage, delay) in found[:count]:
        rows.append((f"``{start}``", f"``{end}``", f"{1000 * slack:+.1f}",
                     f"``{stage}`` {1000 * delay:.1f} ps" if stage else "(launch only)"))
    widths = [max(len(r[i]) for r in rows) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], int(sys.argv[2]))
