# sora-rxdfe

sora-rxdfe is the four-antenna receive digital front end of a multi-carrier
handset modem. Four antenna ports of two carriers each (12-bit I/Q at
122.88 Msps a carrier, captured at 491.52 MHz) are deframed, crossed into
the 1.0 GHz core clock, corrected for DC offset and IQ imbalance, derotated,
gain-controlled with exact RF step compensation, and sent to the demodulator
as 512-sample block-floating-point blocks on a 64-bit AXI4-Stream. The block
is one flat level, `rxdfe`, in ASAP7 with OpenROAD-flow-scripts, with two
correction lanes and sixteen `fakeram_256x64` macros.

![placed block, run r3c](doc/placement.png)

The specification is in `doc/` (start at `doc/index.rst`), the RTL in `rtl/`,
the reference model in `model/`, the testbench in `tb/`, constraints by mode
in `constraints/`, the flow in `flow/` and the `Makefile`, sign-off
configuration in `signoff/`, and run records in `runs/`.

## Status

The design is not signed off. The trial netlist is placed and timed at the
full size and the full clock. The clock trees are built and global routing
has no overflow with timing met at both corners. Detailed routing was
started (run r7); GDS and the full sign-off run have not been made yet.

| target | required | measured | source |
|---|---|---|---|
| core_clk setup at SS, placed (func) | WNS >= -50 ps | +29.2 ps, TNS 0 | run r3c, commit e9148b7 |
| core_clk setup at SS, after the tree (func) | >= 0 | +0.1 ps | run r6 (`runs/r5_route.rst`) |
| core_clk setup at SS, global route (func) | >= 0 | +1.0 ps, overflow 0 | run r6-grt |
| hold at FF, global route (func) | >= 0 | +8.0 ps | run r6-grt |
| shift mode, placed | no violation | met | run r3c |
| throughput | >= 983.0 Msps | 983.03 Msps | bench run workload (`signoff --only bench`) |
| gain-control latency | <= 20 cycles | 16 cycles | bench run agc_latency |
| RTL coverage | 90% lines and branches | passed | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | passed, with 3 survivors in each set | `signoff --only mutants` in CI |
| SLVT share of cells | <= 35% | 0% at placement | `scripts/vt_share.tcl`, run r3c |
| starting utilization | 53% | 53.54% (ties added after sizing) | `scripts/vt_share.tcl`, listed in `signoff/pending` |
| aspect ratio | <= 1.3, rectangular | 1.140 | run r3c |
| capture band, 52 lanes | <= 50 ps a port | 0.3 ps before the tree (not meaningful yet) | `scripts/capture_band.py`, run r3c |
| core_clk insertion and skew | <= 350 ps, <= 80 ps | not measured on a routed tree yet | `scripts/clock_tree.tcl` |
| static IR drop | 3% a rail | not run | `signoff` ir |
| DRC, LVS, antennas | clean | not run | `signoff` decks |
| cell count | about 50,000 planned (locked limit 100,000, at most 1.5 times) | 109,823 logic cells, NUM_LANES = 2 | run r1 and r3c synthesis |

The synthesized design is 2.2 times the planned instance count at the
smallest accepted lane count (two), so `NUM_LANES` stays at 2. The lane
arithmetic (carry-save multipliers), the frequency loop and the per-stream
state account for most of it; `doc/floorplan.rst` gives the breakdown.

## Tools

The installed `signoff` command (1.6d) is the project's sign-off tool and
is needed to run the checks; only SIGNOFF PASS counts as signed off. The
flow needs OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, Verilator 5, Icarus Verilog and Python 3.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check and its failing case, `signoff run --early` on the placed database, and the four-state run |
| `make place` | synthesis, floorplan and placement with timing repair at SS and FF |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the back end, each stage rerun only when its inputs' content changes |
| `make four-state`, `make scan-shift`, `make capture-band`, `make clock-tree`, `make vt-share` | the project's own measurements (`STAGE_ODB=` picks the database) |

`build/` holds every result and may be a link to a cache folder. `make`
rebuilds everything from the committed files.

## Open items

Every miss stands in `signoff/pending` with its figure. The mutant bars
are met, but six survivors remain: the DC accumulator's negative
saturation, one carry-save bit of the detector squares, the loop filter's
negative saturation, and three arbiter and strobe control mutants. Each
needs a directed test. Routing, the full sign-off in both modes,
the capture band and clock figures on the routed tree, IR drop, DRC and LVS
are still to be run.
