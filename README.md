# sora-rxdfe

sora-rxdfe is the four-antenna receive digital front end of a multi-carrier
handset modem. Four antenna ports of two carriers each (12-bit I/Q at
122.88 Msps a carrier, captured at 491.52 MHz) are deframed, crossed into
the 1.0 GHz core clock, corrected for DC offset and IQ imbalance, derotated,
gain-controlled with exact RF step compensation, and sent to the demodulator
as 512-sample block-floating-point blocks on a 64-bit AXI4-Stream. The block
is one flat level, `rxdfe`, in ASAP7 with OpenROAD-flow-scripts, with two
correction lanes and sixteen `fakeram_256x64` macros.

![routed block, run r10: M2 blue, M3 red, M4 green](doc/layout.png)

The specification is in `doc/` (start at `doc/index.rst`), the RTL in `rtl/`,
the reference model in `model/`, the testbench in `tb/`, constraints by mode
in `constraints/`, the flow in `flow/` and the `Makefile`, sign-off
configuration in `signoff/`, and run records in `runs/`.

## Status

The design is not signed off. The first full pass (run r9, record
`runs/r9_full_pass.rst`) took the frozen RTL from a clean build to a routed
GDS, and its full sign-off run (`signoff run signoff/rxdfe.toml`, both modes,
SS, TT and FF) ended in SIGNOFF FAIL with 22 checks passed. A second ECO on
the same routed database (run r10, `runs/r10_eco.rst`, commit da9e7a3)
cleared those misses. Its full sign-off run passed 27 checks, DRC, LVS,
routing, IR drop and timing in both modes among them, and failed only the
electrical check, on the pending row for the slew it had cured. That row
is removed, but no run has printed the verdict since. The figures below
come from run r10 unless a row names another. The RTL is frozen at the
sources of commit e9148b7 (the specification's RTL freeze section).

| target | required | measured | source |
|---|---|---|---|
| core_clk setup at SS (func) | >= 0 | +33.5 ps | sign-off run r10, commit da9e7a3 |
| hold at FF (func, shift) | >= 0 | +9.5 ps | sign-off run r10 |
| throughput | >= 983.0 Msps | 983.03 Msps | bench run workload, sign-off run r10 |
| gain-control latency | <= 20 cycles | 16 cycles | bench run agc_latency |
| RTL coverage | 90% lines and branches | 99.25% lines, 99.33% branches | sign-off run r10 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | sign-off run r10 (default draw) |
| equivalence with the synthesized netlist and the RTL | proved | passed | sign-off run r10 |
| power on the workload | reported | 77.1 mW (36.5 mW of it the SRAMs' estimate) | sign-off run r10 |
| core_clk insertion at SS | <= 350 ps | 301.4 ps | `scripts/clock_tree.tcl`, run r10 |
| core_clk skew at SS, FF | <= 80 ps | 61.5 ps, 65.7 ps | `scripts/clock_tree.tcl`, run r10 |
| rxclk skew at SS | reported | 16.2 to 21.2 ps | `scripts/clock_tree.tcl`, run r10 |
| capture band, 52 lanes | <= 50 ps a port | 0.3 ps at SS, at most 0.5 ps at FF (per lane: `runs/r10_capture_band.csv`) | `scripts/capture_band.py`, run r10 |
| SLVT share of cells | <= 35% | 0.9% | `scripts/vt_share.tcl`, run r10 |
| aspect ratio | <= 1.3, rectangular | 1.140 | `scripts/vt_share.tcl`, run r10 |
| starting utilization | 53% | 53.54% (ties added after sizing), listed in `signoff/pending` | `scripts/vt_share.tcl` |
| scan shift, 16 chains | every bit through | 0 of 256 bits wrong a chain | `scripts/scan_shift.py`, run r10 |
| four-state outputs after reset | none unknown | passed | `scripts/four_state.py` |
| slew, capacitance | Liberty's limits | met (was 424.5 ps on one constant net in r9-eco) | sign-off run r10 |
| DRC, LVS, routing | clean (ASAP7: no marker beyond a stock block's) | passed (r9-eco: decap shorts) | sign-off run r10 |
| static IR drop | 3% a rail | VDD 1.92%, VSS 1.04% | sign-off run r10 |
| gate-level simulation | 24 items | 24 of 24 | sign-off run r10 |
| cell count | about 50,000 planned (locked limit 100,000, at most 1.5 times) | 109,823 logic cells, NUM_LANES = 2 | sign-off size check |

The synthesized design is 2.2 times the planned instance count at the
smallest accepted lane count (two), so `NUM_LANES` stays at 2. The lane
arithmetic (carry-save multipliers), the frequency loop and the per-stream
state account for most of it; `doc/floorplan.rst` gives the breakdown.
Paths through the SRAMs rest on the typical-only `fakeram_256x64` views
and are estimates, as is the SRAMs' share of power.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the back end to GDS, each stage rerun only when its inputs' content changes |
| `make signoff` | `make final`, the whole `signoff run signoff/rxdfe.toml` and the own checks, each counted; fails unless the verdict is PASS or OPEN and every own check passes |
| `make own-checks` | the own checks alone on the final database (`CHECK_ODB=` and `CHECK_SPEF=` pick others) |
| `make own-checks-bad` | each own check on a database with one fault, where it must fail |
| `make four-state`, `make scan-shift`, `make capture-band`, `make clock-tree`, `make vt-share` | one own check each |

`build/` holds every result and may be a link to a cache folder. `make`
rebuilds everything from the committed files. The feed points in
`signoff/rxdfe.toml` are written by `scripts/power_sources.tcl` from the
final database.

## Open items

Every miss stands in `signoff/pending` with its figure, and the project's
own misses under keys without a colon.

- No sign-off run has yet printed the verdict after the stale slew row was
  removed from `signoff/pending`; the rerun is the next step.
- `make signoff` has not been run as one command. Its parts were run in
  turn: the stages to GDS (`make final`), the sign-off run and
  `make own-checks`.
- Starting utilization: 53.54% against 53%, because the tie cells added
  after the outline is sized are left out of the sizing.
- The throughput figure (983.03 Msps) clears the 983.0 bar by 0.03, since the
  true input rate is 983.04 Msps.
- Mutants: one survivor of the default draw and two of a second draw
  (`--seed 2`) are shown unobservable in `doc/verification.rst`.
- The core_clk insertion reads 350.0 ps at SS on the placement estimate
  after the tree, right at the limit; after routing it is 301.4 ps.
