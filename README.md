# sora-rxdfe

sora-rxdfe is the four-antenna receive digital front end of a multi-carrier
handset modem. Four antenna ports of two carriers each (12-bit I/Q at
122.88 Msps a carrier, captured at 491.52 MHz) are deframed, crossed into
the 1.0 GHz core clock, corrected for DC offset and IQ imbalance, derotated,
gain-controlled with exact RF step compensation, and sent to the demodulator
as 512-sample block-floating-point blocks on a 64-bit AXI4-Stream. The block
is one flat level, `rxdfe`, in ASAP7 with OpenROAD-flow-scripts, with two
correction lanes and sixteen `fakeram_256x64` macros.

![routed block of release 2.1, run r30: M2 blue, M3 red, M4 green](doc/layout.png)

The specification is in `doc/` (start at `doc/index.rst`), the RTL in `rtl/`,
the reference model in `model/`, the testbench in `tb/`, constraints by mode
in `constraints/`, the flow in `flow/` and the `Makefile`, sign-off
configuration in `signoff/`, and run records in `runs/`.

## Status: release 2.1 (run r30), signed off

Release 2.1 is release 2.0 with two repairs in one new layout, and the same
function, ports, registers, clocks, modes, budgets, goals and locked limits.
The register port performs no access until one core edge after its own
release from the core reset, so that every unit it writes is out of reset:
an `OVERFLOW[s]` write requested as the core reset ended was acknowledged and
lost before (`doc/design_review.rst`, row R1). The clock tree stage again fails
when an SRAM clock pin lies more than 10 ps from the flops' middle, and meets
that bound with a driver and a repeater of its own for each SRAM clock gate
(`doc/clocking.rst`, The core_clk tree; row R2).

Release 2.0, on which it rests, was built from RTL again to recover area and
power: radix-4 Booth multipliers and folded squares, 397 register clock gates
in place of the enable muxes of 7,552 flops, copied per group of their flops
in the clock tree stage (`doc/clocking.rst`, Register clock gates), pins
inside the die and an outline derived from the cell area.

Run r30 (`runs/r30_release_2_1_signoff.rst`) is one build from an empty
`build/`: `make place NUM_CORES=8` on commit ceffeb6 and then `make signoff
NUM_CORES=10` on commit 1542151, which has the same synthesis, floorplan and
placement inputs, so no stage ran twice. Its sign-off gave **SIGNOFF PASS, 28
passed**, every own check passed (`7 passed, 0 failed`), `make handoff` passed
24 of 24 steps, and `signoff run signoff/rxdfe.toml --release` on the same
build gave **SIGNOFF PASS, 29 passed**, with the record compared. Every goal of the release is met, and
the clock tree stage put every SRAM within 1.1 ps of the flops' middle. Later
commits change only documents and run records.

| figure | release 1.2 (run r16) | release 2.0 (run r27) | release 2.1 (run r30) | goal or limit |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (28 passed) | SIGNOFF PASS |
| SRAM clock pins from the flops' middle at the clock tree stage | not read | within 14.5 ps | within 1.1 ps | at most 10 ps (flow's own check) |
| worst flop clock slew at TT, gated and ungated | not read | 31.5, 21.9 ps | 32.6, 19.2 ps | at most 60 ps |
| cell area at sign-off | 17,282 um2 | 12,520 um2 | 12,541 um2 | at most 15,350 um2 (goal) |
| power on the workload | 76.75 mW | 67.89 mW | 68.31 mW | at most 69.2 mW (goal) |
| hold buffers | 4,833 | 1,789 | 1,817 | at most 2,400 (own check) |
| synthesized cells | 129,150 | 86,995 | 87,067 | reported |
| die area | 56,280 um2 | 45,573 um2 (199.044 x 228.960 um) | 45,598 um2 (199.152 x 228.960 um) | at most 56,500 um2 |
| core_clk setup at SS | +21.8 ps | +35.2 ps | +17.9 ps | at least 0 |
| hold at FF | +10.4 ps | +5.4 ps | +3.6 ps | at least 0 |
| SLVT share | 0.9% | 2.4% (2,074 cells) | 2.4% (2,082 cells) | at most 35% |
| core_clk insertion at SS | 286.7 ps | 299.9 ps | 304.6 ps | at most 350 ps |
| core_clk skew at SS, FF | 36.1, 37.8 ps | 47.6, 39.9 ps | 43.6, 35.7 ps | at most 80 ps |
| capture band, 52 lanes | 0.3 ps | at most 0.4 ps | at most 0.6 ps | within 50 ps |
| static IR drop, VDD and VSS | 1.89%, 1.31% | 1.47%, 1.74% | 1.26%, 1.23% | at most 3% a rail |
| routed wire | 494,603 um | 439,838 um | 440,610 um | reported |
| starting utilization | 52.992% | 52.986% | 52.989% | 53% |
| throughput, gain latency | 983.03 Msps, 16 cycles | 983.03 Msps, 16 cycles | 983.03 Msps, 16 cycles | at least 983.0 Msps, at most 20 cycles |
| mutants caught, default draw, seeds 2 and 3 | 29/30, 28/30, not run | 27/30, 29/30, 28/30 (run r28) | 27/30 (run r30), 29/30, 28/30 (run r29) | at least 26 of 30 |

Power on the workload by group (sign-off's figures; the SRAMs' share is an
estimate from their typical-only views), run r27 to run r30: clock network
12.79 and 13.19 mW, registers 8.24 and 8.26 mW, combinational logic 10.38 and
10.36 mW, SRAMs 36.49 and 36.49 mW. The SRAM gates' drivers and repeaters
cost about 0.4 mW of clock power. Setup at SS fell from +35.2 to +17.9 ps
with the new placement; the worst paths lie in the IQ correction and the
derotation, away from the register port.

## Releases

The repository carries no tags. Each release is named by its commit, and each
is rebuilt from its own commit with `make signoff` in a clean checkout (the
build is repeatable at a fixed thread count; runs r14 to r16 were built with
`NUM_CORES=12`, and runs r26 and r27 gave the same timing at every stage up to
the routed database at 10 and 14 threads).

| release | commit | what it is | how it is rebuilt |
|---|---|---|---|
| 1.0 | 06338df | run r11's database; own skew budget missed | `git checkout 06338df && make signoff NUM_CORES=12` |
| 1.1 | 9fc146e | run r15, equal to run r16's clean build | `git checkout 9fc146e && make signoff NUM_CORES=12` |
| 1.2 | c70a2c6 | run r16's database with the extended testbench | `git checkout c70a2c6 && make signoff NUM_CORES=12` |
| 1.3 | 24e238c | release 1.2 with ECO 1 (run r22) | `git checkout 24e238c && make signoff NUM_CORES=12`, which builds release 1.2 and then the ECO (`make signoff-eco`) |
| 2.0 | c2e6af6 | rebuilt from RTL, run r27 (first build e9c3d79, run r25, not signed off) | `git checkout c2e6af6 && make signoff NUM_CORES=14` |
| 2.1 | 1542151 (flow), main | release 2.0 with the register port and SRAM clock repairs, run r30 | `git checkout 1542151 && make signoff NUM_CORES=10`, or on main |

## Tools

The installed `signoff` command (1.6d) is the project's sign-off tool and
is needed to run the checks; only SIGNOFF PASS counts as signed off. The
flow needs OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, Verilator 5, Icarus Verilog and Python 3.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the multiplier check and its failing case, the flow through global placement with the floorplan check and the pin check's failing case, `signoff run --early` on the placed database and the four-state run |
| `make signoff` | every stage to GDS, the whole `signoff run signoff/rxdfe.toml --record` and the own checks, each step counted; the run fails unless the verdict is PASS or OPEN and every own check passes |
| `make place` | synthesis, floorplan (with the pin check) and placement with timing repair at SS and FF |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the back end to GDS, each stage rerun only when its inputs' content changes |
| `make own-checks` | the own checks alone on the final database (`CHECK_ODB=` and `CHECK_SPEF=` pick others) |
| `make own-checks-bad` | each own check on a database with one fault, where it must fail |
| `make four-state`, `make scan-shift`, `make capture-band`, `make clock-tree`, `make vt-share` | one own check each; `vt-share` also counts hold buffers (at most 2,400) |
| `make check-pins`, `make check-pins-bad` | every port's pin centred on a track of its layer, inside the die with one end on its edge and above its layer's minimum area; the same on a copy with one pin half a track off and on a copy with pins across and off the edge and one too small, each of which must fail |
| `make check-multipliers`, `make check-multipliers-bad` | every multiplier configuration of the units against release 1.3's partial products and carry-save tree, for every operand value (Verification, Multipliers against release 1.3); the same on a copy with one Booth row's negation bit dropped, which must fail |
| `python3 scripts/compare_pins.py BEFORE AFTER` | two hand-offs' pin tables (`pins.csv`) compared: same pins, directions, edges, layers and positions along the edge, with each shape's move across its edge counted |
| `ODB=... SPEF=... CORNER=FF openroad -exit scripts/hold_by_gating.tcl` | the worst flop-to-flop hold paths into gated and into ungated flops of a database (`CORNER=TT` also works for `scripts/clock_tree.tcl`, which reports each clock's worst flop clock slew behind gates and elsewhere) |
| `make breakdown` | cell area by unit and group of the final database, and power by group and unit from the sign-off run's power folder (`BREAKDOWN_ODB=`, `BREAKDOWN_POWER=`) |
| `make outline-doc OUTLINE_RUN=NAME` | the outline derivation table of `doc/floorplan.rst` from a run's floorplan |
| `make handoff` | the hand-off views from the final database into `build/rxdfe/handoff`, each read back in a fresh session (`doc/integration.rst`, Hand-off views) |
| `make handoff-bad`, `make handoff-doc HANDOFF_RUN=NAME` | each read-back check on a view with one fault; the generated tables of the integration notes |

`build/` holds every result and may be a link to a cache folder. `make`
rebuilds everything from the committed files. The feed points in
`signoff/rxdfe.toml` are written by `scripts/power_sources.tcl` from the
floorplan database, whose grid the later stages keep. The hand-off views are
built, never committed.

## Open items of release 2.1

Nothing stands in a pending list. What is not done or rests on estimates:

- Hold at FF is +3.6 ps at sign-off, on the scan_in[7] link to its chain's
  first flop, whose input budget follows the built tree. The ECO repairs the
  fast corner to 5 ps on the flow's extraction, stopped at +4.5 ps in run
  r30, and sign-off's extraction reads less than the flow's.
- Setup at SS is +17.9 ps (+35.2 ps in run r27); the worst paths lie in the
  IQ correction and the derotation and were not worked on.
- The SRAM clock guard reads the clock tree stage's placement parasitics. On
  run r30's final database with sign-off's parasitics the SRAM clock pins lie
  up to 19.0 ps from the flops' middle at SS and 17.6 ps at FF; no check
  bounds that offset after routing, and sign-off's clock, skew and hold
  checks pass with it.
- The register gate copies and their drivers add about 1.6 mW of clock power
  over release 2.0's first build, and the SRAM gates' drivers and repeaters
  about 0.4 mW. The copies' scan_en load reaches 56 gates on one net; the
  scan_en tree is not rebuilt for them.
- Gated clock nets are routed mostly on M2 and M3, since nothing keeps clock
  leaf nets on M4 and above. The copies keep those nets short instead.
- The gain queue's second entry is never filled by a legal input (mutants 26
  and 29 of the default draw sit there) and stays (`doc/verification.rst`).
- The exact first sample after a core reset is accepted within 0.5 ps of an
  rxclk edge in the testbench.
- The multiplier check proves bit-exactness by enumerating every operand;
  the carry-save tree's sum rule for the two-product configurations and the
  unit wiring rest on a SAT proof of the 3:2 group and on simulation
  (`doc/verification.rst`, Multipliers against release 1.3).
- SRAM paths and power rest on typical-only views and are estimates.

## Open items of releases 1.2 and 1.3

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
