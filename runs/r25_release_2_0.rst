Run r25: release 2.0
====================

What was run
------------

``make signoff NUM_CORES=12`` in a fresh clone of commit 7004087 (the clock
tree stage's slow-edge buffers of run r24), with ``build/`` pointing at an
empty cache folder. The flow took 5,109 s to the final database, since the
routed database missed setup by 2.3 ps and the ECO stage repaired it and
routed every net again. Its sign-off found one slew over the limit on a
scan-out link. Commit e9c3d79 then added a step to the final stage, which
swaps the last flop of each long scan-out link to its SLVT twin of the same
footprint, and ``make signoff NUM_CORES=12`` on that commit in the same
build reran only the final stage, the sign-off and the own checks, since
every earlier stage's inputs were unchanged. The databases up to the ECO are
therefore those of a clean build of the release's flow.

Flow
----

=======================  ==================  ==================  =============
stage                    setup at SS (ps)    hold at FF (ps)     hold buffers
=======================  ==================  ==================  =============
placement                +60.9               -0.3                169
clock tree               +29.9               +8.5                1,583
global route             +9.2                +11.7               254
detailed route           -2.3 (TNS -4.0)     +2.0
ECO (repair, reroute)    +20.7               +6.5                321
total                                                            2,327
=======================  ==================  ==================  =============

The clock tree stage put 397 register gates in place of leaf buffers
(``ICGx4_ASAP7_75t_SL`` 254, ``ICGx3`` 129, ``ICGx2`` 14), gave 40 of them a
driver of their own, and made 182 drive their flops through a ``BUFx12f``.
The ECO stage started from 36 slew violations, changed 878 cells and left 0
DRC markers after routing every net again::

    eco: run, routed setup WNS -2.3 ps at SS, hold WNS 2.0 ps at FF, 36 slew violations
    eco: hold buffers: 321 (2327 in the block)
    eco: detailed route left 0 DRC markers
    eco: after repair, setup WNS 20.7 ps at SS, hold WNS 6.5 ps at FF, 1 slew violations

The own clock check on the routed database::

    core_clk at SS: 10438 sinks (16 SRAMs) on 830 leaf nets, insertion 313.2 ps, skew 61.9 ps
    core_clk at SS: 6216 sinks behind 349 clock gates at 253.1 to 313.2 ps (spread 60.0 ps), 4222 others at 251.3 to 282.7 ps (spread 31.5 ps)
    core_clk at FF: skew 52.0 ps

Sign-off
--------

The first sign-off of this build failed on two items: ``electrical`` (one
pin, ``scan_out_buffer_8/A`` at 321.9 ps at SS against 320 ps, at the end of a
100 um link from chain 8's last flop) and ``clocks``. After the final stage
swapped the last flops of the ten scan-out links longer than 60 um to SLVT,
the sign-off on commit e9c3d79 read::

    PASS  electrical   13 of 13 items passed, 561 s
    PASS  slack        42 of 42 items passed, 564 s
    FAIL  clocks       32 of 34 items passed, 931 s
            fail slew/func/TT: 68.611 ps (at most 60), lanes[0].correction/u_dc_remove/accumulator_q[70]$_SDFF_PP0_/CLK; 58 of 12070 pins over
            fail slew/shift/TT: 68.611 ps (at most 60), lanes[0].correction/u_dc_remove/accumulator_q[70]$_SDFF_PP0_/CLK; 58 of 12070 pins over
    OPEN  mutants      1 of 2 items passed, 934 s
    figures: bench_throughput_msps=983.03 bench_agc_latency_cycles=16 synth_cells=86995 die_area_um2=45573 core_area_um2=44131 cell_area_um2=12446 wire_length_um=4.3566e+05 power_mw=66.324 period_ns=1 setup_slack_ns=0.020677 hold_slack_ns=0.005878 ...
    SIGNOFF FAIL rxdfe (not signed off): 26 passed; failed: clocks; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, structure, placement, design, bench
(19 of 19), equivalence, crossings, coverage, gate-level simulation (24 of
24), LVS, DRC, grid, macros, power, parasitics, corners, slack, IR,
exceptions, SDC, constrained, routing and the goals (cell area and power
among them). The slow clock pins sit behind three register gates of lane 0's
DC accumulators of the Q rail and one ``freq_offset`` gate, each driving 24
flops over about 35 um through its ``BUFx12f``. They stand in ``tb/pending``
with the mutant draw. The next attempt splits each such group over two
buffers.

Own checks: capture band within 0.4 ps on every port at SS and FF; core_clk
insertion 313.2 ps at SS and skew 61.9 ps at SS and 52.0 ps at FF; SLVT 1.9%
(1,683 of 86,889 cells); 2,327 hold buffers (at most 2,400); starting
utilization 52.986%; scan shift and four-state as listed in the README.
``make handoff`` passed 24 of 24 steps on the final database, and its tables
are in the integration notes.

Before and after
----------------

Cell area by unit, from ``make breakdown`` on the final databases of runs
r22 and r25 (``runs/r22_breakdown.txt``, ``runs/r25_breakdown.txt``). The
multipliers are no longer modules of their own, so they are counted in their
units:

========================================  =================  =================
unit                                      release 1.3 (um2)  release 2.0 (um2)
========================================  =================  =================
``iq_correct``, both lanes                4,818              3,192
``nco_derotate``, both lanes              2,908              1,931
``bfp``, both lanes                       1,471              1,182
``digital_gain``, both lanes              1,478              846
``power_detect``, both lanes              1,326              694
``cdc_fifo``, four ports                  1,152              885
``freq_loop``                             1,124              968
``dc_remove``, both lanes                 648                626
``agc``                                   615                527
``cfg_port``                              482                390
``lane`` arbiter, staging, gates          362                324
hold buffers                              355                175
clock tree buffers                        284                260
``rx_capture``, four ports                118                118
``stream_out``                            91                 91
top-level buffers, ties, synchronizers    211                239
cell area                                 17,444             12,446
========================================  =================  =================

=======================================  ====================  ====================
figure                                   release 1.3 (r22)     release 2.0 (r25)
=======================================  ====================  ====================
cell area at sign-off                    17,444 um2            12,446 um2
synthesized cells                        130,056               86,995
placed cells (fill, decap, taps aside)   128,082               86,889
power on the workload                    76.87 mW              66.32 mW
clock network                            12.70 mW              11.15 mW
registers                                15.47 mW              8.26 mW
combinational logic                      12.21 mW              10.43 mW
SRAMs (estimate)                         36.48 mW              36.49 mW
die                                      56,280 um2            45,573 um2
setup at SS (func)                       +5.8 ps               +20.7 ps
hold at FF                               +8.2 ps               +5.9 ps
SLVT share                               0.9%                  1.9%
hold buffers                             4,833                 2,327
core_clk skew at SS, FF                  36.2, 37.8 ps         61.9, 52.0 ps
core_clk insertion at SS                 290.3 ps              313.2 ps
static IR drop, VDD and VSS              1.89%, 1.31%          1.42%, 1.08%
routed wire                              542,000 um            435,659 um
tie cells                                7,187                 54
register clock gates                     0                     397
=======================================  ====================  ====================

Release 1.2 had +21.8 ps of setup at SS and 0.9% SLVT cells. Release 2.0 has
+20.7 ps with 1.9%, so the area was not bought with timing margin. The 397
register gates and their 182 buffers took skew from 36 to 62 ps, within the
80 ps limit.

Worst paths
-----------

Setup at SS (func), from sign-off's report; the dominant stage is the arc
with the largest delay. Lane 0's ``entry[40]`` fanout, four of release 1.2's
five worst paths, is gone from the list: ``weight_carrier`` and
``entry_carrier`` are both in the netlist of each lane.

=======================================================  =====================================================================  ==========  ===============================================================================
start                                                    end                                                                    slack (ps)  dominant stage
=======================================================  =====================================================================  ==========  ===============================================================================
``lanes[1].correction/u_iq_correct/z_q[11]$_SDFF_PN1_``  ``lanes[1].correction/u_nco_derotate/rotated_imag_parts[14]$_DFF_P_``  +20.7       ``lanes[1].correction/u_nco_derotate/_08999_/Y (NAND2x1_ASAP7_75t_L)`` 175.5 ps
``lanes[1].correction/u_iq_correct/z_q[11]$_SDFF_PN1_``  ``lanes[1].correction/u_nco_derotate/rotated_imag_parts[18]$_DFF_P_``  +24.0       ``lanes[1].correction/u_nco_derotate/_08999_/Y (NAND2x1_ASAP7_75t_L)`` 175.5 ps
``lanes[1].correction/u_iq_correct/z_q[11]$_SDFF_PN1_``  ``lanes[1].correction/u_nco_derotate/rotated_imag_parts[13]$_DFF_P_``  +24.0       ``lanes[1].correction/u_nco_derotate/_08999_/Y (NAND2x1_ASAP7_75t_L)`` 175.5 ps
``lanes[1].correction/u_iq_correct/z_q[11]$_SDFF_PN1_``  ``lanes[1].correction/u_nco_derotate/rotated_imag_parts[19]$_DFF_P_``  +26.6       ``lanes[1].correction/u_nco_derotate/_08999_/Y (NAND2x1_ASAP7_75t_L)`` 175.5 ps
``lanes[1].correction/u_iq_correct/z_q[11]$_SDFF_PN1_``  ``lanes[1].correction/u_nco_derotate/rotated_imag_parts[46]$_DFF_P_``  +26.7       ``lanes[1].correction/u_nco_derotate/_08999_/Y (NAND2x1_ASAP7_75t_L)`` 175.5 ps
=======================================================  =====================================================================  ==========  ===============================================================================

Hold at FF. The worst is a direct path into a gated flop, which the gate's place in the tree keeps positive:

=====================================================  ================================================================  ==========  ======================================================================================
start                                                  end                                                               slack (ps)  dominant stage
=====================================================  ================================================================  ==========  ======================================================================================
``lanes[0].correction/u_dc_remove/sum_q[17]$_DFF_P_``  ``lanes[0].correction/u_dc_remove/accumulator_q[17]$_SDFF_PP0_``  +5.9        ``lanes[0].correction/u_dc_remove/sum_q[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)`` 38.3 ps
``antenna[1].fifo/storage[221]$_DFF_P_``               ``antenna[1].fifo/storage[179]$_DFF_P_``                          +6.5        ``antenna[1].fifo/storage[221]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)`` 30.0 ps
``gain_control/window_total[49]$_DFF_P_``              ``gain_control/total[277]$_DFF_P_``                               +7.3        ``gain_control/window_total[49]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)`` 38.5 ps
=====================================================  ================================================================  ==========  ======================================================================================

Release run
-----------

``signoff run signoff/rxdfe.toml --release -j 12`` on commit bfe6b4a with
this build, where nothing may be open::

    FAIL  mutants      1 of 2 items passed, 870 s
    FAIL  clocks       32 of 34 items passed, 933 s
    SIGNOFF FAIL rxdfe (not signed off): 27 passed; failed: mutants, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv`` and passed.
The two failures are the open items of ``tb/pending``.

What failed or went unchecked
-----------------------------

- ``clocks``: 58 gated flop clock pins over 60 ps at TT (open, above).
- ``mutants``: the default draw catches 25 of 30, under the 85% bar (open;
  Verification, Surviving mutants, release 2.0).
- The first sign-off of the build failed ``electrical`` on one scan-out link,
  mended by the final stage's swap.
- The multipliers' share cannot be split from their units after flattening;
  the rows and carry-save bits per multiplier are in the specification's
  Multipliers section.
- SRAM paths and the SRAMs' power rest on typical-only views and are
  estimates.
- ``make vt-share-bad`` on this database first passed the hold buffer bad
  case, whose 2,401 added buffers were named ``hold_bad<N>`` and so were not
  counted. They are now named as hold repair names its buffers, and the
  check reads 4,728 and fails, as it must. ``make handoff-bad`` failed every
  read-back check on its bad views.
