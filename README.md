# sora-rxdfe

sora-rxdfe is the four-antenna receive digital front end of a multi-carrier
handset modem. Four antenna ports of two carriers each (12-bit I/Q at
122.88 Msps a carrier, captured at 491.52 MHz) are deframed, crossed into
the 1.0 GHz core clock, corrected for DC offset and IQ imbalance, derotated,
gain-controlled with exact RF step compensation, and sent to the demodulator
as 512-sample block-floating-point blocks on a 64-bit AXI4-Stream. The block
is one flat level, `rxdfe`, in ASAP7 with OpenROAD-flow-scripts, with two
correction lanes and sixteen `fakeram_256x64` macros.

![routed block, run r16 (equal to run r15's): M2 blue, M3 red, M4 green](doc/layout.png)

The specification is in `doc/` (start at `doc/index.rst`), the RTL in `rtl/`,
the reference model in `model/`, the testbench in `tb/`, constraints by mode
in `constraints/`, the flow in `flow/` and the `Makefile`, sign-off
configuration in `signoff/`, and run records in `runs/`.

## Status: release 1.3 (release 1.2 with ECO 1, run r22)

Release 1.3 is release 1.2 with one functional change, made as an ECO on
release 1.2's final database: the twelve event counters `OVERFLOW[s]` and
`DEFRAME[p]` can be written (a write of 0 clears them) and stop at 0xFFFF
(the specification's ECO 1 section, `doc/interface.rst`). The RTL and
testbench changes are the patches in `eco/counters`; `rtl/` and `tb/` stay as
released, and `make signoff` still rebuilds release 1.2 unchanged before it
builds the ECO. Run r22 (`runs/r22_eco_counters.rst`) is the ECO that this
release takes, on commit 46559c8 (ECO scripts of commit e188b5b, timing stage of
46559c8).

`make signoff-eco` on run r22's database gave SIGNOFF FAIL on two slews of
a new net (341 ps against 320 ps) and passed every other check, the frozen
comparison and the ECO's goals included; the timing stage now swaps the
driver of such a net to its SLVT cell, and `signoff run
signoff/rxdfe_eco_counters.toml --release -j 12` on the database so finished
gave **SIGNOFF PASS, 30 passed** (release bars, the record compared, 1,886 s; the frozen check and every ECO goal passed). Every own check passed on it
(capture band within 0.3 ps, core_clk insertion 290.3 ps and skew 36.2 ps at SS, 37.8 ps at FF, SLVT 0.9%, start utilization 52.992%, scan shift through 16 chains, four-state on the patched RTL). This is release 1.3.

| figure | release 1.2 (run r16) | release 1.3 (run r22) | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS (`--release`: 29 passed) | SIGNOFF PASS (`--release`: 30 passed) | `signoff/rxdfe.toml`, `signoff/rxdfe_eco_counters.toml` |
| core_clk setup at SS (func, shift) | +21.8 ps | +5.8 ps (new path; shift +81.0 ps) | sign-off slack check |
| hold at FF (func, shift) | +10.4 ps | +8.2 ps (SRAM address input) | sign-off slack check |
| static IR drop, VDD and VSS | 1.89%, 1.31% | 1.89%, 1.31% | sign-off ir check |
| power on the workload | 76.75 mW | 76.87 mW | sign-off power check (SRAM share an estimate) |
| cell area | 17,282 um2 | 17,444 um2 | sign-off figures |
| synthesized cells | 129,150 | 130,056 (patched RTL) | sign-off size check |
| routed wire | 494,603 um | 542,000 um | sign-off routing check |
| DRC, LVS, routing | passed, 0 markers | passed, 0 markers | sign-off drc, lvs and routing checks |
| hold buffers | 4,833 (355.2 um2) | 4,833 (355.2 um2), none added or removed | count of `hold*` cells in each final database |
| SLVT cells | 0.9% | 0.9% (1,205 cells) | `scripts/vt_share.tcl` |
| die, pins, clock tree, placement of release 1.2's cells | 56,280 um2 | unchanged | sign-off frozen check |

| ECO figure (frozen check) | goal (derived from the cones) | run r22 |
|---|---|---|
| cells added | 1,836 to 2,613 | 2,230 (1,836 cone gates, 128 buffers for pins read, 266 repair buffers) |
| cells removed | at most 966 | 582 (gates left without a load) |
| cells of release 1.2 moved or resized | 0 | 0 |
| nets rerouted | at most 4,388 | 3,675 |

The plan expected 600 to 1,000 cells added and 400 to 600 nets rerouted;
the cones are larger (about 9.5 gates a counter flop) and the new nets, the
port nets near new cells and the nets that the route rewires come on top
(`runs/r22_eco_counters.rst` derives the goals). The LEF's 265 pins equal
release 1.2's (`make eco-lef-pins`), and the hand-off views of release 1.3
passed 24 of 24 read-back steps. Runs r17 to r21 are the clearance probe and
the ECO runs that led to r22.

The changed cells on the layout (new cells red, removed cells blue, each
drawn 1.5 um square; SRAMs grey), from run r22:

![cells changed by ECO 1, run r22](doc/eco_counters.png)

## Release 1.2 (run r16)

Run r16 (`runs/r16_clean.rst`) is one `make signoff NUM_CORES=12` from an
empty build on commit 9fc146e (tag `v1.1`): synthesis, floorplan, placement,
the clock tree, global and detailed routing, the ECO, the final stage, the
whole `signoff run signoff/rxdfe.toml --record` (both modes, SS, TT and FF)
and the own checks, in 2 h 57 min. The installed sign-off gave
**SIGNOFF PASS** (28 checks passed; `runs/signoff.csv` is its record) and
every own check passed, the core_clk skew budget included (36.1 ps at SS,
37.8 ps at FF against 80 ps). Every stage's database equals, byte for byte,
that of runs r14 and r15 (`runs/r15_signoff.rst`), which built the same
flow in steps; the SPEF and GDS differ only in their dates, and the run's
`runs/signoff.csv` and layout picture equal r15's. So each figure below is
run r16's and also run r15's.

Commit c70a2c6 then extended the testbench (the last part of the
`boundaries` run, for two survivors of a third mutant draw); no input of the
flow's stages or of the sign-off configuration changed.
`signoff run signoff/rxdfe.toml --release -j 12` on commit c70a2c6 with run
r16's final database gave **SIGNOFF PASS, 29 passed** (the record compared
as well; 2,285 s), with the gate-level simulations of the extended bench on
both netlists. This is release 1.2 (git tag `v1.2`). Since commit c70a2c6
only records and documents were committed.
The RTL is frozen at the sources of commit e9148b7 (the specification's RTL
freeze section). Release 1.1 (tag `v1.1`) is run r15 with the earlier
testbench; release 1.0 (tag `v1.0`, run r11) missed the own skew budget.

Every figure below is from run r16 unless the row names another source.

| target | required | measured | source |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; `--release`: SIGNOFF PASS, 29 passed | sign-off run r16 and its release run on commit c70a2c6 |
| core_clk setup at SS (func) | >= 0 | +21.8 ps | sign-off run r16 |
| hold at FF (func, shift) | >= 0 | +10.4 ps | sign-off run r16 |
| die area | <= 56,500 um2 | 56,280 um2 (222.696 x 252.720 um) | sign-off goals, run r16 |
| throughput | >= 983.0 Msps | 983.03 Msps | bench run workload, sign-off run r16 |
| gain-control latency | <= 20 cycles | 16 cycles | bench run agc_latency, sign-off run r16 |
| RTL coverage | 90% lines and branches | passed (3 of 3 items) | sign-off run r16 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 (default draw); 28 of 30, 20 of 20 (`--seed 2`); 30 of 30, 20 of 20 (`--seed 3`, commit c70a2c6's testbench) | sign-off run r16 (default draw); `--only mutants` runs in `doc/verification.rst`, which proves the survivors unreachable |
| equivalence with the synthesized netlist and the RTL | proved | passed | sign-off run r16 |
| gate-level simulation | 24 items | 24 of 24 | sign-off run r16 |
| power on the workload | reported | 76.8 mW (the SRAMs' share an estimate) | sign-off run r16 |
| static IR drop | 3% a rail | VDD 1.89%, VSS 1.31% | sign-off run r16 |
| DRC, LVS, routing | clean (ASAP7: no marker beyond a stock block's) | passed | sign-off run r16 |
| slew, capacitance | Liberty's limits | met | sign-off run r16 |
| crossings, exceptions | every crossing bounded by the source period | passed | sign-off run r16 |
| core_clk insertion at SS | <= 350 ps | 286.7 ps | `scripts/clock_tree.tcl`, run r16 |
| core_clk skew at SS, FF | <= 80 ps | 36.1 ps, 37.8 ps | `scripts/clock_tree.tcl`, run r16 |
| rxclk skew at SS | reported | 15.9 to 19.9 ps | `scripts/clock_tree.tcl`, run r16 |
| capture band, 52 lanes | <= 50 ps a port | at most 0.3 ps at SS and FF (per lane: `runs/r15_capture_band_SS.csv`, `_FF.csv`, equal in run r16) | `scripts/capture_band.py`, run r16 |
| SLVT share of cells | <= 35% | 0.9% | `scripts/vt_share.tcl`, run r16 |
| aspect ratio | <= 1.3, rectangular | 1.129 | `scripts/vt_share.tcl`, run r16 |
| starting utilization | 53% | 52.992% (rounding allows 0.013 points below) | `scripts/vt_share.tcl`, run r16 |
| scan shift, 16 chains | every bit through | passed, 16 chains | `scripts/scan_shift.py`, run r16 |
| four-state outputs after reset | none unknown | passed in every case | `scripts/four_state.py`, run r16 |
| hold buffers | reported | 4,833 (355.2 um2) in the final database, r11: 6,654 (487.9 um2) | run r16's final database |
| decap cells | before detailed routing | 58,362 cells, 10,628.6 um2 | ECO stage, run r16 |
| hand-off views | built and read back | 24 of 24 steps passed; `make handoff-bad` fails every read-back | `make handoff`, run r16's database |
| cell count | about 50,000 planned (locked limit 100,000, at most 1.5 times) | 129,150 cells after synthesis, NUM_LANES = 2 | sign-off size check, run r16 |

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
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check and its failing case, `signoff run --early` on the placed database, the four-state run, the multiplier check and its failing case, and the patched bench of ECO 1 on the patched RTL (`--only design,bench` of `signoff/rxdfe_eco_counters.toml`) |
| `make signoff` | release 1.2: every stage to GDS, the whole `signoff run signoff/rxdfe.toml --record` and the own checks; then release 1.3: `make signoff-eco`; each step counted, and the run fails unless both verdicts are PASS or OPEN and every own check passes |
| `make signoff-eco` | release 1.3: the ECO stages below, `signoff run signoff/rxdfe_eco_counters.toml --record` and every own check on the ECO's database, the four-state run on the patched RTL |
| `make eco-sources`, `eco-synth`, `eco-cones`, `eco-counters`, `eco-timing`, `eco-final` | ECO 1 on release 1.2's final database, each step rerun only when its inputs' content changes (`doc/integration.rst`, Release 1.3) |
| `make eco-frozen-list`, `make eco-clearance` | the `[frozen]` exceptions of the ECO's configuration from its removed cells; the clearance probe of run r17 |
| `make handoff` | the hand-off views from the final database into `build/rxdfe/handoff`, each read back in a fresh session (`doc/integration.rst`, Hand-off views); `HANDOFF_SOURCE=build/eco_counters` takes release 1.3's database |
| `make eco-lef-pins`, `make eco-lef-pins-bad` | release 1.3's LEF pins against release 1.2's, which must be equal; the same against the faulty LEF of `make handoff-bad`, which must differ |
| `make handoff-bad`, `make handoff-doc HANDOFF_RUN=NAME` | each read-back check on a view with one fault; the generated tables of the integration notes |
| `make place` | synthesis, floorplan and placement with timing repair at SS and FF |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the back end to GDS, each stage rerun only when its inputs' content changes |
| `make own-checks` | the own checks alone on the final database (`CHECK_ODB=` and `CHECK_SPEF=` pick others) |
| `make own-checks-bad` | each own check on a database with one fault, where it must fail |
| `make four-state`, `make scan-shift`, `make capture-band`, `make clock-tree`, `make vt-share` | one own check each |
| `make check-multipliers`, `make check-multipliers-bad` | every multiplier configuration of the units against release 1.3's partial products and carry-save tree, for every operand value (Verification, Multipliers against release 1.3); the same on a copy with one Booth row's negation bit dropped, which must fail |

`build/` holds every result and may be a link to a cache folder. `make`
rebuilds everything from the committed files.

To rebuild release 1.2 alone, check out tag `v1.2` (or this commit) and run
`make final`, then `make own-checks` and `signoff run signoff/rxdfe.toml`;
its stage databases come out as in run r16, whose input keys the stages of
this commit still have. Release 1.3 needs release 1.2's final database and
is built on it by `make eco-final` (or `make signoff-eco` with its
sign-off); `make signoff` builds and signs off both. The feed points in
`signoff/rxdfe.toml` are written by `scripts/power_sources.tcl` from the
final database. The hand-off views are built, never committed.

## Open items

A missed target would stand in `signoff/pending` with its figure (the
project's own misses under keys without a colon). Runs r16 and r22 miss none,
so the file is gone; the items below are what is not done or rests on
estimates.

Release 1.3 (ECO 1):

- Setup at SS is +5.8 ps against release 1.2's +21.8 ps: the worst path is
  new (lane 0's `write_address[24]` to `overflow[52]`), and 18 new cells on
  failing paths and one slew driver are SLVT cells after the route.
- In every ECO run the first route session stops with `DRT-1231` on one
  scan link of release 1.2 (`lanes[1].correction/u_dc_remove/_0285_`), which
  the route rips up beside a new wire without access points for its pin; a
  second session from the saved database, with that net's wires removed,
  ends with 0 markers. Port nets within 60 um of a new cell (213 of 265) are
  routed again by rule, after two were left unconnected in run r19, so 3,675
  nets were rerouted where the plan expected 400 to 600; the ECO's goals are
  derived from the cones in `runs/r22_eco_counters.rst`.
- The clearance probe (run r17) found no need for a gap beside decap cells and
  did not reproduce run r14's failure; the ECO keeps one site from every cell
  of release 1.2 as a margin, which removes no cell.
- `runs/signoff.csv`'s rows for `rxdfe-eco_counters` come from the
  `--record` run on run r22's database before the one slew swap; the release
  run on the finished database compared its figures with them.
- Mutants of the patched design ran in the default draw only (29 of 30, 20 of
  20; the survivor is the unreachable DC accumulator saturation below). The
  counter checks' own weaknesses are listed in `doc/verification.rst` (Event
  counter checks).
- The generated tables of `doc/integration.rst` are release 1.2's (run r16);
  release 1.3's views passed their read-back but the tables were not written
  again from them.
- RTL comparison: 2 of 38,603 compare points rest on random cycles (release
  1.2: 3).

Release 1.2:

- ECO incremental route: not used. With its extraction in a process of its
  own, the incremental route reached no unreached pin (run r13), but in run
  r14 it stopped with `DRT-1231` (a pin without an access point) and left
  markers at the new cells beside the decap cells. The ECO now removes the
  decap cells with the fillers, repairs, places the decap cells again and
  routes every signal net again (about 25 minutes of detailed route at 12
  threads), and fails if any marker is left (`runs/r14_clean.rst`).
- The ECO's own filler placement still overlaps the decap cells that it has
  just placed; the final stage removes the fillers and places them again in
  a session of its own. The ECO's output database (`build/rxdfe/eco.odb`) is
  therefore not legal on its own; the fix belongs in the ECO's session and
  needs an ECO run.
- Hold buffers: 4,833 (355.2 um2) in run r16's final database against 6,654
  in release 1.0. Most of those left sit on scan links within one leaf net
  under the 16 ps repair margin.
- Equivalence passes, but 3 of its 38,603 compare points rest on 20,000
  random cycles rather than a full proof
  (`lanes[0].correction.u_iq_correct.total_imag[39]`,
  `output_stream.m_axis_tdata[54]`, `output_stream.skid_data[54]`; runs r11,
  r15 and r16).
- The throughput figure (983.03 Msps) clears the 983.0 bar by 0.03, since the
  true input rate is 983.04 Msps.
- Mutants: one survivor of the default draw and two of the `--seed 2` draw
  are proved unreachable under the interface's rules, with the arithmetic,
  in `doc/verification.rst`; the tool's own proofs do not finish on the flat
  design. A third draw (`--seed 3`) left two survivors on the testbench of
  run r16 (positive I saturation of lane 1's digital gain, and bit 63 of one
  SRAM read term); the last part of the `boundaries` run (commit c70a2c6)
  catches both, and only three draws have been run.
- SRAM paths, the SRAM hold at the worst hold endpoint (10.4 ps, run r16)
  and the SRAMs' share of power rest on the typical-only `fakeram_256x64`
  views and are estimates.
- The hand-off LEF has no M8 supply pins (the grid's only supply pins are the
  M9 straps), the Liberty models' setup and hold are single values, and the
  SS and FF SPEF are equal, since the kit's extraction rules have one model
  (`doc/integration.rst`).
- Lock differences: the locked cells = 100,000 differs from the requirements'
  ~50,000 instances, and the locked limits give no port driver or load (the
  project file adds `BUFx2_ASAP7_75t_R` and 4 fF).
