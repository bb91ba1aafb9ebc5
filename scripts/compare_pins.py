#!/usr/bin/env python3
"""Compare the pin tables (pins.csv) of two hand-offs.

Usage: compare_pins.py BEFORE AFTER

Every pin must be in both tables with the same direction, use, edge, layer and position
along its edge. Each shape's move across its edge is counted; any other difference, or a
pin in one table only, fails.
"""
import csv
import sys
from collections import Counter


def read(path):
    with open(path) as stream:
        return {row["pin"]: row for row in csv.DictReader(stream)}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = read(sys.argv[1]), read(sys.argv[2])
    misses = []
    for name in sorted(set(before) ^ set(after)):
        misses.append(f"{name} is in one table only")
    moves = Counter()
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        for key in ("direction", "use", "edge", "layer", "position"):
            if old[key] != new[key]:
                misses.append(f"{name}: {key} {old[key]} became {new[key]}")
        across = ("x_min", "x_max") if old["edge"] in ("west", "east") else ("y_min", "y_max")
        along = ("y_min", "y_max") if across[0] == "x_min" else ("x_min", "x_max")
        for key in along:
            if old[key] != new[key]:
                misses.append(f"{name}: {key} {old[key]} became {new[key]}")
        shift = {round(float(new[key]) - float(old[key]), 3) for key in across}
        if len(shift) != 1:
            misses.append(f"{name}: the shape changed its length")
        moves[(old["use"], old["edge"], shift.pop() if len(shift) == 1 else None)] += 1
    for (use, edge, shift), count in sorted(moves.items(), key=str):
        print(f"{count} {use} pins on the {edge} edge moved {shift:+.3f} um across it")
    for miss in misses:
        print(f"FAIL: {miss}")
    print(f"pins compared: {len(set(before) & set(after))}, {len(misses)} differences besides the moves")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
