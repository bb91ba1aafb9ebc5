Run r16: one clean make signoff on release 1.1
==============================================

What was run
------------

``make signoff NUM_CORES=12`` in a fresh clone of commit 9fc146e (tag
``v1.1``), with ``build/`` pointing at an empty cache folder: every stage from
synthesis to GDS, the whole ``signoff run signoff/rxdfe.toml --record``
(12 jobs), then the own checks. Nothing was reused from an earlier build.

=====================  =========  ==============================================
stage                  ended      notes
=====================  =========  ==============================================
start                  22:06
synthesis              22:11
floorplan              22:16
global placement       22:24
placement              22:38      timing repair at SS and FF
clock tree             22:49
global route           22:56
detailed route         23:20      23 min 9 s, peak 22.1 GB (``5_2_route``)
ECO                    23:53      repair, decap cells again, every signal net
                                  routed again (22 min 13 s, peak 26.3 GB)
final                  00:08      ``final: passed in 7305 s``
sign-off               00:49      ``signoff: passed in 2504 s``
own checks             01:03      ``7 passed, 0 failed``, ``make rc=0``
=====================  =========  ==============================================

The whole command took 2 h 57 min.

Same databases as runs r14 and r15
----------------------------------

Each stage's database was compared by SHA-256 with the build of runs r14 and
r15 (``runs/r14_clean.rst``, ``runs/r15_signoff.rst``):

============================================================  =====================================
file                                                          against r14 / r15
============================================================  =====================================
``floorplan.odb``, ``global_place.odb``, ``place.odb``,        byte for byte equal
``cts.odb``, ``grt.odb``, ``route.odb``, ``eco.odb``,
``6_final.odb``, ``synth_stat.txt``, ``scan_chains.txt``
``synth.v``                                                   equal but for the clone's folder in
                                                              the ``src`` attributes
``6_final.spef``                                              equal but for its ``*DATE`` line
``6_final.gds``                                               equal record for record but for the
                                                              dates of its library and structure
                                                              headers (18,638,708 records each)
``runs/signoff.csv`` (the ``--record`` output)                byte for byte equal to r15's
``doc/layout.png`` (written by the final stage)               byte for byte equal to r15's
capture band tables (SS, FF)                                  byte for byte equal to
                                                              ``runs/r15_capture_band_SS.csv`` and
                                                              ``_FF.csv``
============================================================  =====================================

So at 12 threads the flow repeats exactly, and every figure of run r15 is
also run r16's. The tool lines of each stage are those quoted in the records of
runs r14 (up to detailed routing) and r15 (ECO and final stage). For example,
the ECO again inserted ``592 hold buffers`` and its detailed route ended at
``Number of violations = 0.``. Its timing went from ``eco_before`` setup 23.5 ps
at SS and hold -6.3 ps at FF to ``eco_after`` setup 21.8 ps and hold 10.4 ps.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 85 s
    PASS  bench        19 of 19 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  mutants      2 of 2 items passed, 255 s
    PASS  gatesim      24 of 24 items passed, 411 s
    PASS  lvs          7 of 7 items passed, 532 s
    PASS  drc          3 of 3 items passed, 1008 s
    PASS  crossings    10 of 10 items passed, 1047 s
    PASS  grid         7 of 7 items passed, 1109 s
    PASS  placement    4 of 4 items passed, 1118 s
    PASS  macros       7 of 7 items passed, 1120 s
    PASS  rtl          7 of 7 items passed, 1362 s
    PASS  parasitics   3 of 3 items passed, 1466 s
    PASS  electrical   13 of 13 items passed, 1466 s
    PASS  slack        42 of 42 items passed, 1470 s
    PASS  corners      11 of 11 items passed, 1470 s
    PASS  power        7 of 7 items passed, 1597 s
    PASS  clocks       34 of 34 items passed, 2090 s
    PASS  exceptions   3 of 3 items passed, 2091 s
    PASS  constrained  19 of 19 items passed, 2091 s
    PASS  sdc          24 of 24 items passed, 2091 s
    PASS  ir           2 of 2 items passed, 2353 s
    PASS  routing      6 of 6 items passed, 2488 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxdfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the tool printed with its verdict, in brief: the drc check ran on
120 of the die's 598 windows; 81,245 markers lie in 18 rules that stock blocks
break too and are not judged. LVS traced metal and vias to the cells' pins,
since the kit has no LVS deck. Paths that touch ``fakeram_256x64`` are
estimates (typical-only views). One set of RC rules serves the slow and the
fast corner. Equivalence was compared with ``scan_en`` and ``test_mode`` at 0,
and 3 of 38,603 compare points rest on 20,000 random cycles rather than a
full proof. The default mutant draw left the one survivor that the
verification notes (Surviving mutants) prove unreachable (mutant 6).

The own checks::

    final: passed in 7305 s
    signoff: passed in 2504 s
    capture_band: passed in 85 s   (every port within 0.3 ps of its band at SS and FF, limit 50 ps)
    clock_tree: passed in 83 s     (core_clk insertion 286.7 ps at SS, limit 350 ps;
                                    skew 36.1 ps at SS and 37.8 ps at FF, limit 80 ps)
    vt_share: passed in 17 s       (SLVT 0.9% of cells; core 220.104 x 248.400 um, aspect 1.129;
                                    starting utilization 52.992%, at most 0.013 points below 53%)
    scan_shift: passed in 450 s    (16 chains)
    four_state: passed in 174 s    (cases core, ports and stopped)
    7 passed, 0 failed

Five worst setup paths, func at SS
----------------------------------

From the sign-off run's ``timing/func/SS/setup.rpt``, printed by
``scripts/worst_paths.py`` (the dominant stage is the arc with the largest
delay after the startpoint).

===============================================  ============================================================  ==========  ===============================================================================
start                                            end                                                           slack (ps)  dominant stage
===============================================  ============================================================  ==========  ===============================================================================
``lanes[0].correction/entry[40]$_DFFE_PP_``      ``lanes[0].correction/u_iq_correct/weight_imag[4]$_DFF_P_``   +21.8       ``lanes[0].correction/u_iq_correct/place12315/Y (BUFx6f_ASAP7_75t_L)`` 131.3 ps
``lanes[0].correction/entry[40]$_DFFE_PP_``      ``lanes[0].correction/u_iq_correct/weight_real[9]$_DFF_P_``   +23.1       ``lanes[0].correction/u_iq_correct/place12315/Y (BUFx6f_ASAP7_75t_L)`` 131.3 ps
``lanes[0].correction/entry[40]$_DFFE_PP_``      ``lanes[0].correction/u_iq_correct/weight_real[14]$_DFF_P_``  +23.9       ``lanes[0].correction/u_iq_correct/place12315/Y (BUFx6f_ASAP7_75t_L)`` 131.3 ps
``lanes[1].correction/stage_stream[9]$_DFF_P_``  ``lanes[1].correction/u_digital_gain/gain[2]$_DFF_P_``        +24.8       ``lanes[1].correction/u_digital_gain/_1462_/Y (NOR2x1_ASAP7_75t_L)`` 118.0 ps
``lanes[0].correction/entry[40]$_DFFE_PP_``      ``lanes[0].correction/u_iq_correct/weight_imag[1]$_DFF_P_``   +25.9       ``lanes[0].correction/u_iq_correct/place12315/Y (BUFx6f_ASAP7_75t_L)`` 131.3 ps
===============================================  ============================================================  ==========  ===============================================================================

Worst hold path at FF, func and shift
-------------------------------------

The same path heads ``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt``:

============================================  =======================================================  ==========  ============================================================================
start                                         end                                                      slack (ps)  dominant stage
============================================  =======================================================  ==========  ============================================================================
``lanes[1].block_store/sample_q[8]$_DFF_P_``  ``lanes[1].block_store/stream[2].pair[0].memory/macro``  +10.4       ``lanes[1].block_store/sample_q[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)`` 61.6 ps
============================================  =======================================================  ==========  ============================================================================

The SRAM's hold time in this path rests on its typical-only view.

IR drop
-------

From the sign-off run's ``ir`` check (``ir/VDD.log``, ``ir/VSS.log``), static,
with the 16 um feed points on the M9 straps:

====  ==============  ==============  ============
rail  worst drop      average drop    share of VDD
====  ==============  ==============  ============
VDD   13.2 mV         3.61 mV         1.89%
VSS   9.14 mV         2.38 mV         1.31%
====  ==============  ==============  ============

Power on the workload: ``power_mw`` 76.7548 (the SRAMs' share rests on their
typical-only view).

Clock trees
-----------

From ``scripts/clock_tree.tcl`` on the final database with the extracted
parasitics (own check ``clock_tree``):

========  ======  ======  ===========  =========  =====================
clock     corner  sinks   insertion    skew       judged
========  ======  ======  ===========  =========  =====================
core_clk  SS      10,652  286.7 ps     36.1 ps    pass (350 ps, 80 ps)
core_clk  FF      10,652  197.7 ps     37.8 ps    pass (80 ps)
rxclk0-3  SS      412     95.0-103.9   15.9-19.9  pass
rxclk0-3  FF      412     58.7-63.8    13.2-16.4  pass
========  ======  ======  ===========  =========  =====================

Hold buffers: 4,092 (301.1 um2) after the clock tree and 4,833 (355.2 um2) in
the final database, as counted for runs r14 and r15 on the same databases.

Hand-off views
--------------

``make handoff`` (two threads, beside the sign-off run) on this run's final
database: ``24 steps passed, 0 failed, in 789 s``. ``make handoff-bad`` on
those views: ``handoff-bad: every read-back check failed on its bad view, as
it must``.

Release run
-----------

Commit c70a2c6 extended the testbench only (the last part of the
``boundaries`` run, which catches two survivors of a ``--seed 3`` mutant draw;
the verification notes, Surviving mutants). ``signoff run signoff/rxdfe.toml
--release -j 12`` in a clone of that commit, on this run's final database, from
01:03 to 01:41 (2,285 s)::

    PASS  bench        19 of 19 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 280 s
    PASS  gatesim      24 of 24 items passed, 391 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxdfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the verdict above. The gate-level logs of
``boundaries`` on both netlists print the new part's line ``boundaries:
saturated I outputs at RF index 0: 20 19 20 19 19 20 19 20``.
