#!/usr/bin/env python3
"""Scan shift simulation through every chain of a database's netlist.

Usage: scan_shift.py ODB OUT_DIR [NETLIST]

The chains are traced on the database. The netlist written from it is simulated, or NETLIST
in its place, such as the flow's own final netlist.
"""
import csv
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THREADS = os.environ.get("THREADS", "2")

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch begin
    if (!CLK) enable = ENA | SE;
  end
  assign GCLK = CLK & enable;
endmodule
"""


def run(command, log, **options):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **options).returncode


def fail(message):
    print(f"scan shift: FAIL, {message}")
    return 1


def main(odb, out_dir, netlist=None):
    out_dir = os.path.abspath(out_dir)
    os.makedirs(out_dir, exist_ok=True)
    for name in ("scan_chains.csv", "scan_netlist.v"):
        if os.path.exists(os.path.join(out_dir, name)):
            os.remove(os.path.join(out_dir, name))

    # netlist and chains
    log = os.path.join(out_dir, "scan_trace.log")
    code = run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads", "1",
                os.path.join(ROOT, "scripts", "scan_shift.tcl")],
               log, env=dict(os.environ, ODB=os.path.abspath(odb), OUT_DIR=out_dir))
    print("".join(line for line in open(log) if line.startswith(("FAIL", "scan"))), end="")
    if code != 0:
        return fail(f"the chains could not be traced, see {log}")
    with open(os.path.join(out_dir, "scan_chains.csv")) as stream:
        chains = sorted(csv.DictReader(stream), key=lambda row: int(row["chain"]))
    if [int(row["chain"]) for row in chains] != list(range(16)):
        return fail("the chain table does not hold chains 0 to 15")
    with open(os.path.join(out_dir, "scan_chains.svh"), "w") as stream:
        stream.write("// written by scripts/scan_shift.py from " + os.path.basename(odb) + "\n")
        stream.write("localparam int LENGTH [16] = '{" + ", ".join(r["length"] for r in chains) + "};\n")
        stream.write("localparam int INVERSIONS [16] = '{" + ", ".join(r["inversions"] for r in chains) + "};\n")

    # cell models
    # Yosys builds each cell from its Liberty function. Both corners share the functions,
    # so the SS views serve. The integrated clock gates have no function there.
    netlist = os.path.abspath(netlist) if netlist else os.path.join(out_dir, "scan_netlist.v")
    library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    views = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                            ("SEQ", "220123"), ("SIMPLE", "211120")):
            views += glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib*"))
    if len(views) != 15:
        return fail(f"found {len(views)} of the 15 Liberty views in {library}")
    models = os.path.join(out_dir, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {view}\n" for view in views)
    script += f"write_verilog -noattr {models}\n"
    with open(os.path.join(out_dir, "cells.ys"), "w") as stream:
        stream.write(script)
    if run(["yosys", "-q", "-s", os.path.join(out_dir, "cells.ys")], os.path.join(out_dir, "cells.log")) != 0:
        return fail("yosys could not build the cell models")
    with open(netlist) as stream:
        gates = sorted(set(re.findall(r"^\s*(ICG\w+)\s", stream.read(), re.M)))
    with open(os.path.join(out_dir, "clock_gates.v"), "w") as stream:
        stream.write("".join(CLOCK_GATE.format(name=name) for name in gates))

    # simulation
    build = os.path.join(out_dir, "verilator")
    log = os.path.join(out_dir, "verilator.log")
    code = run(["verilator", "--binary", "-j", THREADS, "--top-module", "scan_shift_tb",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                "--Mdir", build, "-I" + out_dir,
                os.path.join(ROOT, "tests", "scan_shift_tb.sv"), netlist, models,
                os.path.join(out_dir, "clock_gates.v"),
                os.path.join(ROOT, "tb", "models", "fakeram_256x64.v")], log)
    if code != 0:
        return fail(f"verilator failed, see {log}")
    log = os.path.join(out_dir, "simulation.log")
    code = run([os.path.join(build, "Vscan_shift_tb")], log)
    lines = open(log).read().splitlines()
    print("\n".join(line for line in lines if line.startswith(("chain", "scan shift"))))
    if code != 0 or "scan shift: pass on 16 chains" not in lines:
        return fail(f"the simulation exited {code}, see {log}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
