# sora-rxdfe

sora-rxdfe is the four-antenna receive digital front end of a multi-carrier
handset modem. Four antenna ports of two carriers each (12-bit I/Q at
122.88 Msps a carrier, captured at 491.52 MHz) are deframed, crossed into
the 1.0 GHz core clock, corrected for DC offset and IQ imbalance, derotated,
gain-controlled with exact RF step compensation, and sent to the demodulator
as 512-sample block-floating-point blocks on a 64-bit AXI4-Stream. The block
is one flat level, `rxdfe`, in ASAP7 with OpenROAD-flow-scripts, with two
correction lanes and sixteen `fakeram_256x64` macros.

![routed block, run r11 (release 1.0): M2 blue, M3 red, M4 green](doc/layout.png)

The specification is in `doc/` (start at `doc/index.rst`), the RTL in `rtl/`,
the reference model in `model/`, the testbench in `tb/`, constraints by mode
in `constraints/`, the flow in `flow/` and the `Makefile`, sign-off
configuration in `signoff/`, and run records in `runs/`.

## Status: release 1.0

Release 1.0 (git tag `v1.0`) is the design built by run r11: one `make signoff` from an empty
build on commit 4daa82e (record `runs/r11_clean.rst`). It ran every stage from
synthesis to GDS, the whole `signoff run signoff/rxdfe.toml --record` (both
modes, SS, TT and FF) and the own checks. The installed sign-off gave
**SIGNOFF PASS** (28 checks passed; `runs/signoff.csv` is its record), and
`signoff run signoff/rxdfe.toml --release` on the same database and commit
gave **SIGNOFF PASS, 29 passed** (the record compared as well; 4,877 s at
12 jobs). Four of the five own checks pass (capture band,
SLVT share and outline with the starting utilization, scan shift, four-state);
the project's
own core_clk skew budget (80 ps) is missed at 150.3 ps at SS and 116.6 ps at
FF, by one SRAM clock gate that the clock tree stage left near the root
(cause in the record). That miss stays open in `signoff/pending`, so the
release is signed off by the sign-off tool but not against every target of
the specification. Every input of the flow's stages, the constraints, the RTL and the sign-off
configuration of this commit are those of 4daa82e; since then only records,
documents, the hand-off scripts, `signoff/pending` (the own skew row) and
scripts kept out of the flow until the next run (`flow/scan_reorder.tcl`,
`flow/decap.tcl`, `flow/fillcell_pre.tcl`) were added. The RTL is frozen at the sources of commit
e9148b7 (the specification's RTL freeze section).

Every figure below is from run r11 (commit 4daa82e) unless the row names
another source.

| target | required | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; `--release`: SIGNOFF PASS, 29 passed | sign-off run r11 and its release run |
| core_clk setup at SS (func) | >= 0 | +21.4 ps | sign-off run r11 |
| hold at FF (func, shift) | >= 0 | +13.2 ps | sign-off run r11 |
| die area | <= 56,500 um2 | 56,280 um2 (222.696 x 252.720 um) | sign-off goals, run r11 |
| throughput | >= 983.0 Msps | 983.03 Msps | bench run workload, sign-off run r11 |
| gain-control latency | <= 20 cycles | 16 cycles | bench run agc_latency, sign-off run r11 |
| RTL coverage | 90% lines and branches | passed (3 of 3 items) | sign-off run r11 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 (default draw); 28 of 30, 20 of 20 (`--seed 2`, commit 4daa82e) | sign-off run r11; survivors proved unreachable in `doc/verification.rst` |
| equivalence with the synthesized netlist and the RTL | proved | passed | sign-off run r11 |
| gate-level simulation | 24 items | 24 of 24 | sign-off run r11 |
| power on the workload | reported | 76.8 mW (the SRAMs' share an estimate) | sign-off run r11 |
| static IR drop | 3% a rail | VDD 1.89%, VSS 1.26% | sign-off run r11 |
| DRC, LVS, routing | clean (ASAP7: no marker beyond a stock block's) | passed | sign-off run r11 |
| slew, capacitance | Liberty's limits | met | sign-off run r11 |
| crossings, exceptions | every crossing bounded by the source period | passed | sign-off run r11 |
| core_clk insertion at SS | <= 350 ps | 289.2 ps | `scripts/clock_tree.tcl`, run r11 |
| core_clk skew at SS, FF | <= 80 ps | **150.3 ps, 116.6 ps: FAIL** (open, `signoff/pending`) | `scripts/clock_tree.tcl`, run r11 |
| rxclk skew at SS | reported | 15.8 to 20.3 ps | `scripts/clock_tree.tcl`, run r11 |
| capture band, 52 lanes | <= 50 ps a port | at most 0.3 ps at SS and FF (per lane: `runs/r11_capture_band_SS.csv`, `_FF.csv`) | `scripts/capture_band.py`, run r11 |
| SLVT share of cells | <= 35% | 0.9% | `scripts/vt_share.tcl`, run r11 |
| aspect ratio | <= 1.3, rectangular | 1.129 | `scripts/vt_share.tcl`, run r11 |
| starting utilization | 53% | 52.992% (rounding allows 0.013 points below) | `scripts/vt_share.tcl`, run r11 |
| scan shift, 16 chains | every bit through | passed, 16 chains | `scripts/scan_shift.py`, run r11 |
| four-state outputs after reset | none unknown | passed in every case | `scripts/four_state.py`, run r11 |
| hand-off views | built and read back | 22 of 22 steps passed | `make handoff`, run r11's database |
| cell count | about 50,000 planned (locked limit 100,000, at most 1.5 times) | 129,150 cells after synthesis, NUM_LANES = 2 | sign-off size check, run r11 |

The synthesized design is over twice the planned instance count at the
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
| `make signoff` | every stage to GDS, the whole `signoff run signoff/rxdfe.toml --record` and the own checks, each counted; fails unless the verdict is PASS or OPEN and every own check passes |
| `make handoff` | the hand-off views from the final database into `build/rxdfe/handoff`, each read back in a fresh session (`doc/integration.rst`, Hand-off views) |
| `make handoff-bad`, `make handoff-doc HANDOFF_RUN=NAME` | each read-back check on a view with one fault; the generated tables of the integration notes |
| `make place` | synthesis, floorplan and placement with timing repair at SS and FF |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the back end to GDS, each stage rerun only when its inputs' content changes |
| `make own-checks` | the own checks alone on the final database (`CHECK_ODB=` and `CHECK_SPEF=` pick others) |
| `make own-checks-bad` | each own check on a database with one fault, where it must fail |
| `make four-state`, `make scan-shift`, `make capture-band`, `make clock-tree`, `make vt-share` | one own check each |

`build/` holds every result and may be a link to a cache folder. `make`
rebuilds everything from the committed files. The feed points in
`signoff/rxdfe.toml` are written by `scripts/power_sources.tcl` from the
final database. The hand-off views are built, never committed.

## Open items

Every miss stands in `signoff/pending` with its figure, and the project's
own misses under keys without a colon.

- core_clk skew (own): 150.3 ps at SS and 116.6 ps at FF against 80 ps in
  run r11. The clock tree stage's search for each SRAM clock gate's tree net
  ended its third pass on a net 45 ps from the root for lane 1's stream 1
  pair 1, clocking that SRAM at 138.9 ps against the flops' 289.2 ps. With
  six passes, each gate kept on its best net and the stage failing beyond
  10 ps, the clock tree stage on run r11's placement gave 42.1 ps at SS and
  41.7 ps at FF (`runs/r12_cts_gate_lead.rst`, change in
  `runs/r12_cts_gate_lead.diff`). It is not in the flow of release 1.0 and
  needs a run from the clock tree on.
- Scan hold buffers: 5,888 after the tree in run r11. Ordering the chains
  again on the built tree (`flow/scan_reorder.tcl`) cut run r9's 6,218 to
  4,252 on the same placement with the shift passing; it is not yet in the
  flow and enters with the next run (`doc/clocking.rst`, Scan).
- ECO: the ECO stage still routes every signal net again (about an hour
  at 8 threads in run r11). The incremental route failed because the ECO
  session extracts the routed block in memory before it repairs, which
  changes the routed wires that the router then reads
  (`[ERROR DRT-0206] checkConnectivity error.` on `net7017`, a net the ECO
  did not touch). With the extraction in a process of its own, the
  incremental route on run r9's database had no unreached pin and 405
  violations at 40% of its first pass, against over a million before; it
  was stopped there for memory and has not run to its end
  (`runs/r13_eco_incremental.rst`, change in `runs/r13_eco_incremental.diff`).
  It is not in the flow of release 1.0.
- Decoupling: the routed block has no decap cells. A placement of decap cells
  before detailed routing, over at most half of each free gap of 8 sites and
  up, placed 57,097 cells (10,284 um2) on run r9's globally routed database
  and left 13,582 um2 free for the ECO. On a window cut from run r9, decaps
  placed before routing left no routed M1 over decap metal (0 violations),
  the same decaps added after routing 4 overlaps; the whole block has not
  been through detailed routing with them, so it is not in the flow. It needs
  the ECO's fill removal to keep the decap cells (the kit's decaps are
  spacer cells, like the fillers).
- Equivalence passes, but 3 of its 38,603 compare points rest on 20,000
  random cycles rather than a full proof
  (`lanes[0].correction.u_iq_correct.total_imag[39]`,
  `output_stream.m_axis_tdata[54]`, `output_stream.skid_data[54]`; run r11
  and its release run).
- The throughput figure (983.03 Msps) clears the 983.0 bar by 0.03, since the
  true input rate is 983.04 Msps.
- Mutants: one survivor of the default draw and two of the `--seed 2` draw
  are proved unreachable under the interface's rules, with the arithmetic,
  in `doc/verification.rst`; the tool's own proofs do not finish on the flat
  design.
- The hand-off LEF has no M8 supply pins (the grid's only supply pins are the
  M9 straps), the Liberty models' setup and hold are single values, and the
  SS and FF SPEF are equal, since the kit's extraction rules have one model
  (`doc/integration.rst`).
- Lock differences: the locked cells = 100,000 differs from the requirements'
  ~50,000 instances, and the locked limits give no port driver or load (the
  project file adds `BUFx2_ASAP7_75t_R` and 4 fF).
