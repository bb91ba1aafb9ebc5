# sora-rxdfe

sora-rxdfe is the four-antenna receive digital front end of a multi-carrier
handset modem. Four antenna ports of two carriers each (12-bit I/Q at
122.88 Msps a carrier, captured at 491.52 MHz) are deframed, crossed into
the 1.0 GHz core clock, corrected for DC offset and IQ imbalance, derotated,
gain-controlled with exact RF step compensation, and sent to the demodulator
as 512-sample block-floating-point blocks on a 64-bit AXI4-Stream. The block
is one flat level, `rxdfe`, in ASAP7 with OpenROAD-flow-scripts, with two
correction lanes and sixteen `fakeram_256x64` macros.

![routed block of release 2.0, run r27: M2 blue, M3 red, M4 green](doc/layout.png)

The specification is in `doc/` (start at `doc/index.rst`), the RTL in `rtl/`,
the reference model in `model/`, the testbench in `tb/`, constraints by mode
in `constraints/`, the flow in `flow/` and the `Makefile`, sign-off
configuration in `signoff/`, and run records in `runs/`.

## Status: release 2.0 (run r27), signed off

Release 2.0 is built from RTL again to recover area and power, with the
function, ports, registers, clocks, modes, budgets and locked limits of
release 1.3 (the specification's Release 2.0 section). The multipliers take
radix-4 Booth rows and folded squares, 397 register clock gates replace the
enable muxes of 7,552 flops, constants propagate through the flattened
multiplier hierarchy, lane 0's `entry[40]` is held in two kept flops, the
hold repair margin is 12 ps, the pins lie on their tracks inside the die and
the outline is derived from the new cell area. The clock tree stage copies
each register gate per group of its flops, so that every gated flop sits one
cell below a gate near it (`doc/clocking.rst`, Register clock gates). The
testbench is release 1.3's with runs added for the reachable mutant
survivors (`doc/verification.rst`, Surviving mutants, release 2.0).

Run r27 (`runs/r27_release_2_0_signoff.rst`) is one `make signoff
NUM_CORES=14` from an empty build on commit c2e6af6, with no stage run again
after it; later commits change only documents and run records. Its sign-off gave **SIGNOFF PASS, 28 passed**, every own check passed (`7 passed, 0 failed`), `make handoff` passed 24 of 24 steps, and `signoff run signoff/rxdfe.toml --release -j 8` on the same build gave **SIGNOFF PASS, 29 passed**, with the record compared. Every goal of the release is met. Run r26, the same flow without the ECO's hold trigger, missed one scan_in hold endpoint at FF by 0.035 ps.

| figure | release 1.2 (run r16) | release 1.3 (run r22) | release 2.0, first build (run r25) | release 2.0 (run r27) | goal or limit |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (58 gated flop clock slews over 60 ps at TT) | SIGNOFF PASS (28 passed) | SIGNOFF PASS |
| worst flop clock slew at TT, gated and ungated | not read | not read | 68.6, 20.1 ps | 31.5, 21.9 ps | at most 60 ps |
| cell area at sign-off | 17,282 um2 | 17,444 um2 | 12,446 um2 | 12,520 um2 | at most 15,350 um2 (goal) |
| power on the workload | 76.75 mW | 76.87 mW | 66.32 mW | 67.89 mW | at most 69.2 mW (goal) |
| hold buffers | 4,833 | 4,833 | 2,327 | 1,789 | at most 2,400 (own check) |
| synthesized cells | 129,150 | 130,056 | 86,995 | 86,995 | reported |
| die area | 56,280 um2 | 56,280 um2 | 45,573 um2 | 45,573 um2 (199.044 x 228.960 um) | at most 56,500 um2 |
| core_clk setup at SS | +21.8 ps | +5.8 ps | +20.7 ps | +35.2 ps | at least 0 |
| hold at FF | +10.4 ps | +8.2 ps | +5.9 ps | +5.4 ps | at least 0 |
| SLVT share | 0.9% | 0.9% | 1.9% | 2.4% (2,074 cells) | at most 35% |
| core_clk insertion at SS | 286.7 ps | 290.3 ps | 313.2 ps | 299.9 ps | at most 350 ps |
| core_clk skew at SS, FF | 36.1, 37.8 ps | 36.2, 37.8 ps | 61.9, 52.0 ps | 47.6, 39.9 ps | at most 80 ps |
| capture band, 52 lanes | 0.3 ps | 0.3 ps | at most 0.4 ps | at most 0.4 ps | within 50 ps |
| static IR drop, VDD and VSS | 1.89%, 1.31% | 1.89%, 1.31% | 1.42%, 1.08% | 1.47%, 1.74% | at most 3% a rail |
| routed wire | 494,603 um | 542,000 um | 435,659 um | 439,838 um | reported |
| starting utilization | 52.992% | 52.992% | 52.986% | 52.986% | 53% |
| throughput, gain latency | 983.03 Msps, 16 cycles | 983.03 Msps, 16 cycles | 983.03 Msps, 16 cycles | 983.03 Msps, 16 cycles | at least 983.0 Msps, at most 20 cycles |
| mutants caught, default draw and seed 2 | 29/30, 28/30 | 29/30 | 25/30, 28/30 | 27/30, 29/30 (seed 3: 28/30) | at least 26 of 30 |

Power on the workload by group (sign-off's figures; the SRAMs' share is an
estimate from their typical-only views), release 1.3 to run r25 to run r27:
clock network 12.70, 11.15 and 12.79 mW, registers 15.47, 8.26 and
8.24 mW, combinational logic 12.21, 10.43 and 10.38 mW, SRAMs 36.48,
36.49 and 36.49 mW. The register gate copies and their drivers cost about
1.6 mW of clock power over run r25, inside the goal. The setup margin at
SS (+35.2 ps) and the SLVT share (2.4%) stand beside release 1.2's (+21.8 ps,
0.9%), so the area was not bought with timing margin.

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
| 2.0 | c2e6af6 (flow), main | rebuilt from RTL, run r27 (first build e9c3d79, run r25, not signed off) | `git checkout c2e6af6 && make signoff NUM_CORES=14`, or on main |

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

## Open items of release 2.0

Nothing stands in a pending list. What is not done or rests on estimates:

- Hold at FF is +5.9 ps after the ECO. The worst hold endpoints are the
  scan_in links to each chain's first flop, whose input budget follows the
  built tree; run r26 missed one by 0.035 ps at sign-off with +1.1 ps on the
  flow's extraction, and the ECO now repairs the fast corner to 5 ps.
- The register gate copies and their drivers add about 1.6 mW of clock
  power over run r25. Their scan_en load reached 56 gates on one net on run
  r25's placement, with no slew or capacitance violation; the scan_en tree is
  not rebuilt for them.
- Gated clock nets are routed mostly on M2 and M3, since nothing keeps clock
  leaf nets on M4 and above. The copies keep those nets short instead.
- The gain queue's second entry is never filled by a legal input (mutants 25
  and 28 of the default draw sit there); it stays in this release and is
  listed for the next RTL change (`doc/verification.rst`).
- The added testbench runs ran in RTL simulation and, through sign-off's
  gate-level simulation, on run r27's netlists; the exact first sample after
  a core reset is accepted within 0.5 ps of an rxclk edge.
- The multiplier check proves bit-exactness by enumerating every operand;
  the carry-save tree's sum rule for the two-product configurations and the
  unit wiring rest on a SAT proof of the 3:2 group and on simulation
  (`doc/verification.rst`, Multipliers against release 1.3).
- Gate-level simulation takes each clock gate cell's function from its
  Liberty view; no Verilog model beside the testbench's was needed.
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
