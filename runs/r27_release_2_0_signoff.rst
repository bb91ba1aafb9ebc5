Runs r26 and r27: release 2.0 signed off
========================================

What was run
------------

Run r26 was ``make signoff NUM_CORES=10`` in a fresh clone of commit a24b2b2
with ``build/`` pointing at an empty cache folder. It was the first build with
the register gates copied per group of their flops and with the pins inside
the die. Its sign-off failed on one hold endpoint at FF and asked for the
slew row of ``tb/pending`` to be removed, since nothing failed under it.

Run r27 is the release: ``make signoff NUM_CORES=14`` in a fresh clone of
commit c2e6af6 with ``build/`` pointing at an empty cache folder, one build
from synthesis to the own checks with no stage run again after it. Later
commits change only documents and run records. The flow took 4,687 s to
the final database. Every stage up to the routed database equals run r26's
(the same timing lines at each stage at 10 and 14 threads).

Clock slew at its cause
-----------------------

Run r25's record gave the cause. Each register gate took the place of the
leaf buffer of most of its flops, but the builder had spread one gate's flops
over about eight of its leaves, so a gate drove up to 24 flops over about
35 um, and 182 gates drove them through a ``BUFx12f`` of their own. The five
worst gated nets, read on run r25's routed database with its SPEF, each
carried 24 flop clock pins (11.1 fF) and 12.6 to 14.4 fF of wire over a 33
to 45 um box from a ``BUFx12f`` whose own input edge was 14 ps, and their far
flops saw 64 to 71 ps at SS. Each was routed over 80 to 86 um, 60 to 85% of
it on M2 and M3, where the wire has about twice the resistance of M4 and M5.
The edge was set by the length of high-resistance wire, not by the driver.
Directly driven ``ICGx4`` gates over 18 to 30 um boxes with 22 flops reached 61 to 63 ps at SS
with gate input edges of 28 to 45 ps.

The fix (Clocking, Register clock gates) groups each gate's flops again by
place, at most 16 um across and 24 flops, and gives each group a copy of the
gate at its centroid, on the gate's enable and ``scan_en`` nets. A copy takes
the place of the leaf buffer that feeds most of its flops, with no buffer
below it. Where more than four copies would load one feed net they hang in
groups of six on a ``BUFx12f`` at their centroid on the net above. The builder
also left some buffers of the last tree levels at their branch point up to
60 um from their leaf buffers, which saw edges over 100 ps; each such buffer
is moved to its loads. The clock tree stage reports::

    cts: 24 clock buffers moved to their loads
    cts: 397 register clock gates and 433 copies in place of leaf buffers on 176 drivers, cells ICGx4_ASAP7_75t_SL 185 ICGx3_ASAP7_75t_SL 433 ICGx2_ASAP7_75t_SL 167 ICGx5_ASAP7_75t_SL 45
    cts: 5 gates returned to their best net; SRAMs within 14.5 ps of the flops' middle

What the copies moved, read before hold repair on run r25's placement: the
worst clock gating setup slack on an enable pin fell from 213.8 to 181.2 ps at
SS, at most 56 gates share one ``scan_en`` net (18 before) and at most 11 one
enable net (8 before), and repair found no slew, capacitance or fanout
violation to mend on either after the copies went in.

Clock figures of the routed database (the own clock tree report, SPEF of the
final database; TT read with the TT views in the same script):

===========================================  ========================  ========================
figure                                       run r25                   run r27
===========================================  ========================  ========================
worst gated flop clock slew at SS, TT, FF    71.2, 68.6, 69.3 ps       42.4, 31.5, 26.6 ps
worst ungated flop clock slew at SS, TT, FF  23.9, 20.1, 19.2 ps       26.1, 21.9, 20.7 ps
core_clk insertion at SS                     313.2 ps                  299.9 ps
core_clk skew at SS, TT, FF                  61.9, 53.3, 52.0 ps       47.6, 39.3, 39.9 ps
gated sinks at SS (spread)                   253.1 to 313.2 (60.0) ps  252.2 to 299.9 (47.6) ps
ungated sinks at SS (spread)                 251.3 to 282.7 (31.5) ps  254.0 to 297.9 (44.0) ps
gated sinks at FF (spread)                   158.8 to 210.8 (52.0) ps  160.6 to 198.1 (37.5) ps
ungated sinks at FF (spread)                 162.8 to 191.7 (28.9) ps  164.6 to 200.6 (35.9) ps
===========================================  ========================  ========================

The gated sinks include the 16 SRAMs, which the SRAM gates lead to the middle
of the flops. Sign-off's ``clocks`` check reads the same worst slew at TT as
the own report (68.6 ps in run r25, 31.5 ps in run r27).

Hold at FF on direct paths into gated flops, flop to flop
(``ODB=... SPEF=... CORNER=FF openroad scripts/hold_by_gating.tcl`` on each
final database; run r25's worst equals sign-off's worst hold path): run r25 +5.9 ps into
``lanes[0].correction/u_dc_remove/accumulator_q[17]``, behind a gate and its
``BUFx12f``; run r27 +10.3 ps into the scan input of
``lanes[0].correction/u_digital_gain/head_index[3]``. Into ungated flops:
run r25 +10.4 ps, run r27 +8.1 ps.

Flow
----

=======================  ==================  ==================  =============  =============
stage                    setup at SS (ps)    hold at FF (ps)     hold buffers   (run r25)
=======================  ==================  ==================  =============  =============
placement                +33.5               0.0                 175            169
clock tree               +18.2               +2.3                1,557          1,583
global route             +23.9               +12.0               55             254
detailed route           +41.0               +1.1
ECO (repair, reroute)    +35.2               +5.9                2              321
total                                                            1,789          2,327
=======================  ==================  ==================  =============  =============

Run r26 stopped there: with +1.1 ps at FF on its own extraction and no slew
violation the ECO did not run, and sign-off read the same link at
-0.035 ps::

    fail hold/func/FF: -3.5e-05 ns (at least 0), scan_in[8] to lanes[0].correction/u_iq_correct/corrected_real[33]$_DFF_P_/SI; 1 of 25947 endpoints miss

The ECO stage now repairs hold when the fast corner holds less than 5 ps, to
5 ps (commit c2e6af6). In run r27 it added two hold buffers, changed 13 cells,
routed every net again and left 0 DRC markers::

    eco: run, routed setup WNS 41.0 ps at SS, hold WNS 1.1 ps at FF, 0 slew violations
    eco: hold buffers: 2 (1789 in the block)
    eco: detailed route left 0 DRC markers
    eco: after repair, setup WNS 35.2 ps at SS, hold WNS 5.9 ps at FF, 0 slew violations

Sign-off
--------

The sign-off in the build (``signoff run signoff/rxdfe.toml --record``,
928 s at 14 jobs)::

    PASS  bench        19 of 19 items passed, 78 s
    PASS  electrical   13 of 13 items passed, 466 s
    PASS  slack        42 of 42 items passed, 470 s
    PASS  gatesim      24 of 24 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 737 s
    PASS  clocks       34 of 34 items passed, 793 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_throughput_msps=983.03 bench_agc_latency_cycles=16 synth_cells=86995 die_area_um2=45573 core_area_um2=44131 cell_area_um2=12520 wire_length_um=4.3984e+05 power_mw=67.893 period_ns=1 setup_slack_ns=0.035235 hold_slack_ns=0.005397 ...
    SIGNOFF PASS rxdfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size, structure, placement, bench, design,
equivalence, coverage, crossings, LVS, grid, electrical, macros, parasitics,
corners, slack, power, gate-level simulation, DRC, mutants, IR, clocks, SDC,
constrained, exceptions, RTL comparison, routing and the goals. The default
mutant draw caught 27 of 30 and 20 of 20 control mutants; the survivors (9,
25 and 28) change no output (Verification, Surviving mutants, release 2.0).
The record step wrote the 15 figures of ``runs/signoff.csv``. On the same
build ``signoff run signoff/rxdfe.toml --only mutants`` with ``--seed 2``
caught 29 of 30 and 20 of 20 (survivor 24) and with ``--seed 3`` 28 of 30
and 20 of 20 (survivors 4 and 16), as in run r28; every survivor is one that
the verification notes show to change no output.

Own checks, in the same ``make signoff``: capture band within 0.4 ps on
every port at SS and FF; core_clk insertion 299.9 ps at SS and skew 47.6 ps
at SS and 39.9 ps at FF; SLVT 2.4% (2,074 of 86,765 cells); 1,789 hold
buffers (at most 2,400); starting utilization 52.986%; scan shift passes on
16 chains of the final netlist; four-state passes in every case. The
``make signoff`` log ends with ``7 passed, 0 failed``.

Release run
-----------

``signoff run signoff/rxdfe.toml --release -j 8`` on commit c2e6af6 with this
build and the ``runs/signoff.csv`` that the record step wrote, where nothing
may be open::

    PASS  slack        42 of 42 items passed, 603 s
    PASS  clocks       34 of 34 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 1274 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxdfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the release run's figures with ``runs/signoff.csv``
and passed. Release 2.0 is signed off.

Before and after
----------------

=======================================  ====================  ====================
figure                                   release 2.0 (r25)     release 2.0 (r27)
=======================================  ====================  ====================
sign-off verdict                         FAIL (clocks)         PASS (28 passed)
cell area at sign-off                    12,446 um2            12,520 um2
power on the workload                    66.32 mW              67.89 mW
clock network                            11.15 mW              12.79 mW
registers                                8.26 mW               8.24 mW
combinational logic                      10.43 mW              10.38 mW
SRAMs (estimate)                         36.49 mW              36.49 mW
setup at SS (func)                       +20.7 ps              +35.2 ps
hold at FF                               +5.9 ps               +5.4 ps
SLVT share                               1.9%                  2.4%
hold buffers                             2,327                 1,789
register clock gates (cells)             397                   830
gate drivers, slow-edge buffers          40, 182               176, 0
core_clk skew at SS, FF                  61.9, 52.0 ps         47.6, 39.9 ps
core_clk insertion at SS                 313.2 ps              299.9 ps
static IR drop, VDD and VSS              1.42%, 1.08%          1.47%, 1.74%
routed wire                              435,659 um            439,838 um
=======================================  ====================  ====================

The copies add 433 gates and 176 drivers to the clock network, which costs
1.64 mW of clock power; the power goal (69.2 mW) still holds. Area by unit
and power by unit are in ``runs/r27_breakdown.txt`` (``make breakdown`` on run
r27's database and sign-off power folder).

Worst paths
-----------

Setup at SS (func), from sign-off's report; the dominant stage is the arc
with the largest delay:

=======================================================  =====================================================================  ==========  ===============================================================================
start                                                    end                                                                    slack (ps)  dominant stage
=======================================================  =====================================================================  ==========  ===============================================================================
``lanes[1].correction/u_iq_correct/z_i[11]$_SDFF_PN1_``  ``lanes[1].correction/u_nco_derotate/rotated_imag_parts[13]$_DFF_P_``  +35.2       ``lanes[1].correction/u_nco_derotate/_10911_/Y (OA211x2_ASAP7_75t_R)`` 138.0 ps
``lanes[0].correction/entry_port$_DFF_P_``               ``lanes[0].correction/u_iq_correct/weight_real[14]$_DFF_P_``           +38.3       ``lanes[0].correction/u_iq_correct/_14960_/Y (OA211x2_ASAP7_75t_R)`` 143.0 ps
``lanes[0].correction/u_dc_remove/y_q[4]$_SDFF_PN1_``    ``lanes[0].correction/u_iq_correct/corrected_real[16]$_DFF_P_``        +39.9       ``lanes[0].correction/u_iq_correct/_16254_/Y (NOR2x1_ASAP7_75t_L)`` 119.3 ps
``lanes[1].correction/u_iq_correct/z_i[11]$_SDFF_PN1_``  ``lanes[1].correction/u_nco_derotate/rotated_imag_parts[14]$_DFF_P_``  +40.1       ``lanes[1].correction/u_nco_derotate/_10911_/Y (OA211x2_ASAP7_75t_R)`` 138.0 ps
``lanes[0].correction/entry_port$_DFF_P_``               ``lanes[0].correction/u_iq_correct/weight_real[4]$_DFF_P_``            +41.6       ``lanes[0].correction/u_iq_correct/_15080_/Y (OA211x2_ASAP7_75t_R)`` 135.8 ps
=======================================================  =====================================================================  ==========  ===============================================================================

Hold at FF (func). The worst endpoints are scan_in links to each chain's
first flop, which the ECO stage now keeps above 5 ps:

===============  ====================================================================  ==========  ===================================================
start            end                                                                   slack (ps)  dominant stage
===============  ====================================================================  ==========  ===================================================
``scan_in[12]``  ``lanes[0].correction/u_nco_derotate/rotated_real_parts[7]$_DFF_P_``  +5.4        ``scan_in_buffer_12/Y (BUFx2_ASAP7_75t_R)`` 16.6 ps
``scan_in[6]``   ``lanes[0].correction/u_dc_remove/accumulator_q[7]$_SDFF_PP0_``       +6.1        ``hold8247/Y (BUFx2_ASAP7_75t_R)`` 18.2 ps
``scan_in[11]``  ``lanes[0].correction/u_nco_derotate/sine[4]$_DFF_P_``                +7.3        ``scan_in_buffer_11/Y (BUFx2_ASAP7_75t_R)`` 17.7 ps
===============  ====================================================================  ==========  ===================================================

Release 2.0's earlier worst setup path (+20.7 ps, run r25) ran through
``lanes[1].correction/u_nco_derotate/_08999_``, a ``NAND2x1`` at 175.5 ps.
It combines two buffered Booth digit select signals of the derotation's
imaginary product and drives the B pins of 14 ``OA21`` cells, the bit cells
of one partial-product row (11.2 fF, 170.8 ps edge). The clock change raised
the setup margin above release 1.2's +21.8 ps, so that cell was left alone.

Pins
----

``make handoff`` on run r27's database: 24 of 24 steps passed in 451 s, and ``make handoff-bad`` failed every read-back check on its bad view; ``make handoff-doc HANDOFF_RUN=r27`` wrote the integration notes' generated tables from these views. The LEF pin table was
compared with run r25's by ``scripts/compare_pins.py``: all 265 pins are in
both with the same direction, edge, layer and position along the edge; the
263 signal pin shapes moved 0.096 um inwards across their edge (60 west,
67 east, 102 north, 34 south) and the two supply pins did not move. The same
script fails on a copy with one pin moved along its edge.

What failed or went unchecked
-----------------------------

- Hold at FF is +5.4 ps at sign-off, on the scan_in link to chain 12's first
  flop. The ECO repairs the fast corner to 5 ps on the flow's extraction,
  which read 1.1 ps more than sign-off's on the scan_in[8] link in run r26;
  that difference was measured on one build only.
- The copies' load on ``scan_en`` (up to 56 gates on one net) and on the
  enable nets was judged by sign-off's electrical check and by repair, which
  found nothing to mend; the ``scan_en`` tree is not rebuilt for them.
- Gated clock nets are routed mostly on M2 and M3, as in run r25; the copies
  keep them short rather than moving them to higher layers.
- The routed lengths and layers of run r25's worst gated nets were read once
  with OpenROAD's wire decoder in a script not kept in the repository, which
  splits the length between layers at vias by the via's top layer; the
  totals are exact, the split is approximate.
- SRAM paths and the SRAMs' power rest on typical-only views and are
  estimates.
- The gain queue's second entry stays unused (mutants 25 and 28 of the
  default draw), listed for the next RTL change.
