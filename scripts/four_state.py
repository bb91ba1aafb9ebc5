#!/usr/bin/env python3
"""Four-state Icarus run of the RTL from an unknown start, checking the control outputs.

Usage: four_state.py OUT_DIR [FAULT]

FAULT is a second top module (such as tests/cases/four_state_bad.sv) that is compiled in
to disturb the run, which must then fail.
"""
import glob
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = ("core", "ports", "stopped")
THREADS = int(os.environ.get("THREADS", "2"))


def simulate(image, out_dir, case):
    log = os.path.join(out_dir, f"four_state_{case}.log")
    with open(log, "w") as stream:
        code = subprocess.run(["vvp", "-n", image, f"+{case}"], stdout=stream,
                              stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    passed = code == 0 and any(line.startswith(f"four state: pass in case {case}") for line in lines)
    return passed, [line for line in lines if " is unknown" in line or line.startswith("four state")], log


def main(out_dir, fault=None):
    os.makedirs(out_dir, exist_ok=True)
    image = os.path.join(out_dir, "four_state.vvp")
    if os.path.exists(image):
        os.remove(image)
    sources = ([os.path.join(ROOT, "tests", "four_state_tb.sv")] + sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv"))) +
               [os.path.join(ROOT, "tb", "models", name) for name in ("ICGx1_ASAP7_75t_R.v", "fakeram_256x64.v")])
    tops = ["-s", "four_state_tb"]
    if fault:
        sources.append(os.path.abspath(fault))
        tops += ["-s", os.path.splitext(os.path.basename(fault))[0]]

    # Icarus reports some always_comb blocks as sensitive to a whole vector. That costs only
    # time and is not shown.
    compiled = subprocess.run(["iverilog", "-g2012", "-o", image] + tops + sources,
                              capture_output=True, text=True)
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                if "sorry: constant selects in always_* processes" not in line]
    if compiled.returncode != 0 or not os.path.exists(image):
        print("\n".join(messages))
        print("four state: FAIL, the RTL does not compile in Icarus")
        return 1

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda case: simulate(image, out_dir, case), CASES))
    for passed, lines, log in results:
        print("\n".join(lines) if lines else f"four state: FAIL, no verdict in {log}")
    if not all(passed for passed, _, _ in results):
        print("four state: FAIL")
        return 1
    print("four state: pass in every case")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
