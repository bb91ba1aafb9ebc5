Run r30: release 2.1 signed off
===============================

What was run
------------

Release 2.1 repairs two faults of release 2.0 in one new layout: the register
port's first access after a core reset, which lost a write of ``OVERFLOW[s]``,
and the clock tree stage's SRAM clock guard, which had been relaxed from 10 to
15 ps.

Run r30 is one build in a fresh clone with ``build/`` pointing at an empty
cache folder. ``make place NUM_CORES=8`` ran synthesis, floorplan and placement
on commit ceffeb6, and ``make signoff NUM_CORES=10`` then ran every later stage,
the sign-off and the own checks on commit 1542151, whose synthesis, floorplan
and placement inputs are those of ceffeb6 (the stamps found them up to date).
No stage ran twice to completion. An earlier ``make signoff`` on 760a822 was
stopped in the clock tree stage, before it wrote a database, once a trial on
run r27's placement had stopped in the same stage on a name clash (the SRAM
lead's array ``chain`` against the scan reorder's scalar of that name, fixed
in 1542151). Synthesis to placement took 24 minutes, the clock tree stage to
the final database 90 minutes, sign-off 1,404 s and the own checks 11 minutes.

The OVERFLOW write after a core reset
-------------------------------------

``rxdfe`` registers each port reset, and with it the core reset, once before
it fans out, so ``bfp`` left the core reset one core edge after ``cfg_port``.
A request that was high as the core reset ended was performed at the third
core edge after ``rst_n`` rose, where ``overflow_write[s]`` reached ``bfp``
while ``stream_reset`` still held the counter, and the reset branch won. The
``core_reset`` bench run now writes each ``OVERFLOW[s]`` with ``cfg_req``
high through the reset and with ``cfg_req`` raised before the first core
edge after it, and reads each back. On the release 2.0 RTL it failed on every
stream, for example::

    BENCH FAIL at 15466.000 ns: OVERFLOW[0] written with cfg_req high through the core reset: register 0x28 reads 0x00000000, expected 0x00001c85
    BENCH FAIL at 15547.000 ns: OVERFLOW[0] written with cfg_req raised before the first core edge after the core reset: register 0x28 reads 0x00000000, expected 0x00006b2b

``cfg_port`` now performs no access until the edge after its own release (a
``live`` flop), so the first access after a core reset is performed at the
fourth core edge after ``rst_n`` rises, when every unit it writes is out of
reset. With that change every bench run passes (run r29 and this run's
sign-off). The default mutant draw catches the ``live`` flop stuck at 0.

The SRAM clock guard
--------------------

The trials ran the clock tree stage's SRAM lead alone on run r27's placement,
rebuilt on this machine from b9875ff (its stage log repeats run r27's
``SRAMs within 14.5 ps of the flops' middle``). One driver per chosen tree net
was shared by up to four SRAM gates, placed at the net's driver, with wires
of up to 177 um to the gates and edges of up to 178 ps at their clock pins.
A gate's delay follows its input edge, so each move changed the other gates'
delays, and two SRAMs stayed 14.5 ps late. In the first two trials below the
repeater's cell was timed without estimating the parasitics again, which read
early and chose slow cells.

=========================================================  ==================  ===========================
trial on run r27's placement                                worst SRAM offset   edge at the SRAM gates
=========================================================  ==================  ===========================
release 2.0 method (shared drivers, no repeater)            +14.5 ps            up to 178 ps
own driver and repeater, arrivals read once                 +54.1 ps            up to 24 ps
as above, arrivals and middle read again each pass          +50.3 ps            up to 24 ps
as above, each repeater cell timed on fresh parasitics      +17.8 ps            up to 21 ps
as above, SRAM led by 2 to 24 ps before the trim            2.5 ps              up to 21 ps
=========================================================  ==================  ===========================

Each SRAM gate now has its own ``BUFx12f`` driver beside a tree net's driver
and a repeater beside the gate. Every driver loads its tree net, which moved
the flops' middle by up to 7 ps between passes, so each pass reads the
arrivals again. The repeater's cell can delay the SRAM by about 25 ps but not
hasten it, so the net choice leads the SRAM by 2 to 24 ps with the fastest
repeater, and each repeater then takes the buffer that brings its SRAM
nearest to the middle with an edge of at most 40 ps at the gate. The stage
fails beyond 10 ps again. In run r30::

    cts: SRAM clock pass 6, 0 drivers moved
    cts: lanes\[0\].block_store/stream\[2\].pair\[1\].memory/macro clocked +0.2 ps from the flops' middle, from clknet_2_0_0_core_clk_regs through BUFx2_ASAP7_75t_L, edge 19.8 ps at the gate
    cts: lanes\[1\].block_store/stream\[2\].pair\[1\].memory/macro clocked -1.1 ps from the flops' middle, from clknet_1_1_0_core_clk_regs through BUFx2_ASAP7_75t_SL, edge 21.3 ps at the gate
    cts: SRAMs within 1.1 ps of the flops' middle

The guard reads the stage's placement parasitics. On the final database with
sign-off's parasitics the SRAM clock pins lie -13.8 to +19.0 ps from the
flops' middle at SS (flops 274.0 to 319.8 ps) and -17.6 to +5.7 ps at FF
(read by a short OpenSTA session on each corner's SPEF, not kept). The
routed wires from the drivers to the repeaters, up to about 150 um, are not
those the stage estimated on M5. No check bounds the SRAMs' offset after
routing, and sign-off's clock, skew and hold checks pass with it.

Flow
----

=======================  ==================  ==================  =============  =============
stage                    setup at SS (ps)    hold at FF (ps)     hold buffers   (run r27)
=======================  ==================  ==================  =============  =============
placement                +21.6               -0.2                165            175
clock tree               +3.4                +11.1               1,532          1,557
global route             +6.4                +8.1                113            55
detailed route           +16.1               +0.4
ECO (repair, reroute)    +17.9               +4.5                7              2
total                                                            1,817          1,789
=======================  ==================  ==================  =============  =============

The worst setup path after the tree and at global route is the derotation's
Booth row select (``lanes[1].correction/u_nco_derotate/_08593_``, a
``NAND2x1`` with 15 loads, 120 ps at global route), launched from a flop at
342 ps and captured at 297.5 ps, a path of the same kind as the one release
2.0's first build left at +20.7 ps. The ECO ran with 0.4 ps of hold at FF and 10 slew
violations::

    eco: run, routed setup WNS 16.1 ps at SS, hold WNS 0.4 ps at FF, 10 slew violations
    eco: hold buffers: 7 (1817 in the block)
    eco: detailed route left 0 DRC markers
    eco: after repair, setup WNS 17.9 ps at SS, hold WNS 4.5 ps at FF, 0 slew violations

Its repair stopped at 4.5 ps, short of its 5 ps aim.

Sign-off
--------

``signoff run signoff/rxdfe.toml --record`` in the build, 1,404 s at 10
jobs::

    PASS  equiv        6 of 6 items passed, 108 s
    PASS  bench        19 of 19 items passed, 112 s
    PASS  slack        42 of 42 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 992 s
    PASS  clocks       34 of 34 items passed, 998 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  rtl          7 of 7 items passed, 1389 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_throughput_msps=983.03 bench_agc_latency_cycles=16 synth_cells=87067 die_area_um2=45598 core_area_um2=44155 cell_area_um2=12541 wire_length_um=4.4061e+05 power_mw=68.306 period_ns=1 setup_slack_ns=0.017885 hold_slack_ns=0.003564 ...
    SIGNOFF PASS rxdfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, among them equivalence of the new RTL with the netlists,
the bench and gate-level simulation with the new ``core_reset`` cases, and
the default mutant draw. The record step wrote the 15 figures of
``runs/signoff.csv``. The ``make signoff`` log ends with ``7 passed, 0
failed``: capture band within 0.5 ps on every port at SS and 0.6 ps at FF,
core_clk insertion 304.6 ps at SS and skew 43.6 ps at SS and 35.7 ps at FF,
SLVT 2.4% (2,082 of 86,885 cells), 1,817 hold buffers (at most 2,400),
starting utilization 52.989%, scan shift through 16 chains of the final
netlist and four-state in every case.

Release run
-----------

``signoff run signoff/rxdfe.toml --release -j 10 --out build/signoff/release``
on commit 1542151 with this build, the ``runs/signoff.csv`` that the record
step wrote and the tables that ``make handoff-doc`` and ``make outline-doc``
wrote, where nothing may be open, 1,444 s::

    PASS  slack        42 of 42 items passed, 952 s
    PASS  mutants      2 of 2 items passed, 1356 s
    PASS  clocks       34 of 34 items passed, 1413 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxdfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the release run's figures with ``runs/signoff.csv``
and passed. Release 2.1 is signed off.

Hand-off
--------

``make handoff`` on run r30's database: 24 of 24 steps passed in 508 s, and
``make handoff-bad`` failed every read-back check on its bad view. ``make
handoff-doc HANDOFF_RUN=r30`` wrote the integration notes' generated tables
and ``make outline-doc OUTLINE_RUN=r30`` the floorplan's outline table. The
outline is derived from the synthesized cell area, which grew by 14 um2, so
the die is two sites wider than release 2.0's (199.152 x 228.960 um against
199.044 x 228.960 um) and the east edge with its pins lies 0.108 um further
east.

CI
--

``.ci/run`` in a fresh clone of commit 4509d19 with an empty ``HOME`` and
``NUM_CORES=4``, beside the release run: ``ci: 9 passed, 0 failed`` in about
25 minutes.

Before and after
----------------

=======================================  ====================  ====================
figure                                   release 2.0 (r27)     release 2.1 (r30)
=======================================  ====================  ====================
sign-off verdict                         PASS (28 passed)      PASS (28 passed)
SRAMs from the flops' middle, stage      within 14.5 ps        within 1.1 ps
edge at the SRAM gates' clock pins       up to 178 ps          up to 22.4 ps
synthesized cells                        86,995                87,067
die area                                 45,573 um2            45,598 um2
cell area at sign-off                    12,520 um2            12,541 um2
power on the workload                    67.89 mW              68.31 mW
clock network                            12.79 mW              13.19 mW
registers                                8.24 mW               8.26 mW
combinational logic                      10.38 mW              10.36 mW
SRAMs (estimate)                         36.49 mW              36.49 mW
setup at SS (func)                       +35.2 ps              +17.9 ps
hold at FF                               +5.4 ps               +3.6 ps
SLVT share                               2.4% (2,074)          2.4% (2,082)
hold buffers                             1,789                 1,817
worst gated flop clock slew, SS/TT/FF    42.4, 31.5, 26.6 ps   43.1, 32.6, 27.8 ps
worst ungated flop clock slew, SS/TT/FF  26.1, 21.9, 20.7 ps   23.5, 19.2, 18.4 ps
core_clk insertion at SS                 299.9 ps              304.6 ps
core_clk skew at SS, FF                  47.6, 39.9 ps         43.6, 35.7 ps
routed wire                              439,838 um            440,610 um
=======================================  ====================  ====================

The SRAM gates' 16 drivers and 16 repeaters cost about 0.4 mW of clock power.
Area by unit and power by unit are in ``runs/r30_breakdown.txt`` (``make
breakdown`` on run r30's database and sign-off power folder).

Worst paths
-----------

Setup at SS (func), from sign-off's report (``scripts/worst_paths.py``):

=====================================================  ===============================================================  ==========  =============================================================================
start                                                  end                                                              slack (ps)  dominant stage
=====================================================  ===============================================================  ==========  =============================================================================
``lanes[0].correction/u_dc_remove/y_q[3]$_SDFF_PN1_``  ``lanes[0].correction/u_iq_correct/corrected_real[16]$_DFF_P_``  +17.9       ``lanes[0].correction/u_iq_correct/_16253_/Y (XNOR2x1_ASAP7_75t_L)`` 143.7 ps
``lanes[0].correction/weight_carrier$_DFF_P_``         ``lanes[0].correction/u_iq_correct/weight_real[6]$_DFF_P_``      +18.7       ``lanes[0].correction/u_iq_correct/_15056_/Y (OA211x2_ASAP7_75t_R)`` 184.5 ps
``lanes[0].correction/weight_carrier$_DFF_P_``         ``lanes[0].correction/u_iq_correct/weight_real[11]$_DFF_P_``     +20.5       ``lanes[0].correction/u_iq_correct/_14996_/Y (OA211x2_ASAP7_75t_R)`` 181.8 ps
=====================================================  ===============================================================  ==========  =============================================================================

Hold at FF (func):

===========================================  =======================================================  ==========  =======================================================================================
start                                        end                                                      slack (ps)  dominant stage
===========================================  =======================================================  ==========  =======================================================================================
``scan_in[7]``                               ``lanes[0].correction/u_nco_derotate/angle[2]$_DFF_P_``  +3.6        ``lanes[0].correction/u_nco_derotate/angle[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)`` 22.8 ps
``lanes[1].block_store/staged[15]$_DFF_P_``  ``lanes[1].block_store/stream[0].pair[0].memory/macro``  +4.5        ``lanes[1].block_store/staged[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)`` 30.4 ps
``lanes[1].block_store/staged[49]$_DFF_P_``  ``lanes[1].block_store/stream[1].pair[0].memory/macro``  +4.7        ``lanes[1].block_store/staged[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)`` 31.1 ps
===========================================  =======================================================  ==========  =======================================================================================

The second and third rest on the SRAM's typical-only view.

What failed or went unchecked
-----------------------------

- Setup at SS is +17.9 ps, against +35.2 ps in run r27. The worst paths lie
  in the IQ correction and the derotation, away from the register port, and
  were not worked on.
- Hold at FF is +3.6 ps at sign-off on the scan_in[7] link, where the flow's
  worst after the ECO was +4.5 ps: the ECO's repair stopped 0.5 ps short of
  its 5 ps aim, and sign-off's extraction reads less than the flow's.
- The SRAM clock guard holds at the clock tree stage (1.1 ps); after routing
  the SRAMs lie up to 19.0 ps from the flops' middle at SS, which no check
  bounds.
- The trials of the SRAM lead ran on run r27's placement, not on this run's.
- Gate-level simulation ran only as sign-off's ``gatesim`` on run r30's
  netlists.
- SRAM paths and the SRAMs' power rest on typical-only views and are
  estimates.
- The gain queue's second entry stays unused (mutants 26 and 29 of the
  default draw in run r29).
