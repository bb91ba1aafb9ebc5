Run r11: one clean make signoff
===============================

What was run
------------

``make signoff NUM_CORES=8`` in a fresh clone of commit 4daa82e, with ``build/``
pointing at an empty cache folder: every stage from synthesis to GDS, the whole
``signoff run signoff/rxdfe.toml --record`` (8 jobs), then the own checks. It
started at 10:10 and the flow's final stage ended at 12:33 (detailed route
42 min, ECO with full reroute about 60 min); the sign-off run took 3,463 s and
the own checks ended at 13:39. The run's ``runs/signoff.csv`` is committed as
it was recorded. The routed layout picture ``doc/layout.png`` is this run's.

Verdict
-------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        19 of 19 items passed, 74 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  gatesim      24 of 24 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 287 s
    PASS  rtl          7 of 7 items passed, 611 s
    PASS  placement    4 of 4 items passed, 941 s
    PASS  grid         7 of 7 items passed, 999 s
    PASS  macros       7 of 7 items passed, 1324 s
    PASS  power        7 of 7 items passed, 1460 s
    PASS  crossings    10 of 10 items passed, 1560 s
    PASS  drc          3 of 3 items passed, 1743 s
    PASS  lvs          7 of 7 items passed, 1915 s
    PASS  ir           2 of 2 items passed, 2387 s
    PASS  parasitics   3 of 3 items passed, 2581 s
    PASS  electrical   13 of 13 items passed, 2581 s
    PASS  slack        42 of 42 items passed, 2583 s
    PASS  corners      11 of 11 items passed, 2583 s
    PASS  constrained  19 of 19 items passed, 3336 s
    PASS  clocks       34 of 34 items passed, 3336 s
    PASS  exceptions   3 of 3 items passed, 3337 s
    PASS  sdc          24 of 24 items passed, 3337 s
    PASS  routing      6 of 6 items passed, 3450 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS rxdfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the same run::

    final: FAILED (the final stage's clock check: core_clk skew 150.3 ps SS, 116.6 ps FF, limit 80 ps)
    signoff: passed in 3463 s, SIGNOFF PASS rxdfe: 28 passed
    capture_band: passed, every port within 0.3 ps of its band at SS and FF (limit 50 ps)
    clock_tree: FAILED, core_clk skew 150.3 ps at SS and 116.6 ps at FF (limit 80 ps)
    vt_share: passed, SLVT 0.9% of cells, core 220.104 x 248.400 um (aspect 1.129),
              starting utilization 52.992% (53%, at most 0.013 points below)
    scan_shift: passed, 16 chains traced and shifted
    four_state: passed in every case
    5 passed, 2 failed

The final stage writes all its databases and reports before it judges the
clock and capture figures, so the sign-off run and the own checks ran on the
final database of this run.

Stages
------

=====================  ==============================================================
stage                  figures (tool lines)
=====================  ==============================================================
synthesis              129,150 cells (sign-off ``synth_cells``), the netlist of r9 and r10
floorplan              first floorplan: 17,737.0 um2 of cells with 7,055 ties, 11,235.8 um2
                       of SRAMs; outline sized again: core 220.104 x 248.400 um, die
                       222.696 x 252.720 um = 56,280 um2 (goal at most 56,500)
clock tree             ``[INFO RSZ-0032] Inserted 5888 hold buffers.`` (about 429 um2);
                       after repair setup 24.4 ps SS, hold 15.9 ps FF
global route           ``Total 7093277 865102 12.20% 0 / 0 / 0`` (no overflow),
                       ``Total wirelength: 690037 um``; setup 2.5 ps SS, hold 13.5 ps FF
detailed route         ``Number of violations = 0.``
ECO                    ``eco: run, routed setup WNS 22.9 ps at SS, hold WNS 0.0 ps at FF,
                       47 slew violations``; ``66 gates behind tie cells replaced by 154
                       tie cells, one a load``; ``1578 cells added, resized, moved or
                       rewired``; every signal net routed again, ``Number of violations
                       = 0.``; ``after repair, setup WNS 21.4 ps at SS, hold WNS 13.2 ps
                       at FF, 0 slew violations``
final                  setup 21.4 ps SS, hold 13.2 ps FF (the flow's report);
                       sign-off: setup +21.4 ps, hold +13.2 ps
=====================  ==============================================================

Five worst setup paths, func at SS
----------------------------------

From the sign-off run's ``timing/func/SS/setup.rpt``, printed by
``scripts/worst_paths.py`` (the dominant stage is the arc with the largest
delay after the startpoint).

===============================================  ===========================================================  ==========  ===============================================================================
start                                            end                                                          slack (ps)  dominant stage
===============================================  ===========================================================  ==========  ===============================================================================
``lanes[1].correction/stage_stream[9]$_DFF_P_``  ``lanes[1].correction/u_digital_gain/gain[3]$_DFF_P_``       +21.4       ``lanes[1].correction/u_digital_gain/_1450_/Y (AOI22x1_ASAP7_75t_R)`` 111.8 ps
``lanes[1].correction/stage_stream[9]$_DFF_P_``  ``lanes[1].correction/u_digital_gain/gain[4]$_DFF_P_``       +28.5       ``lanes[1].correction/u_digital_gain/_1450_/Y (AOI22x1_ASAP7_75t_R)`` 111.8 ps
``lanes[1].correction/entry[40]$_DFFE_PP_``      ``lanes[1].correction/u_iq_correct/weight_real[1]$_DFF_P_``  +32.4       ``lanes[1].correction/u_iq_correct/place12271/Y (BUFx6f_ASAP7_75t_L)`` 108.2 ps
``lanes[1].correction/stage_stream[9]$_DFF_P_``  ``lanes[1].correction/u_digital_gain/gain[9]$_DFF_P_``       +32.9       ``lanes[1].correction/u_digital_gain/_1434_/Y (AOI22x1_ASAP7_75t_R)`` 109.4 ps
``lanes[1].correction/stage_stream[9]$_DFF_P_``  ``lanes[1].correction/u_digital_gain/gain[5]$_DFF_P_``       +33.2       ``lanes[1].correction/u_digital_gain/_1450_/Y (AOI22x1_ASAP7_75t_R)`` 111.8 ps
===============================================  ===========================================================  ==========  ===============================================================================

All five are in lane 1's correction stage: four end at the digital gain's
``gain`` register behind one ``AOI22x1``, one at an IQ correction weight.

Worst hold path at FF, func
---------------------------

============================================  ============================================  ==========  ============================================================================
start                                         end                                           slack (ps)  dominant stage
============================================  ============================================  ==========  ============================================================================
``antenna[2].fifo/storage[3][34]$_DFFE_PP_``  ``antenna[2].fifo/storage[0][41]$_DFFE_PP_``  +13.2       ``antenna[2].fifo/storage[3][34]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)`` 33.8 ps
============================================  ============================================  ==========  ============================================================================

Worst hold path at FF, shift
----------------------------

============================================  ============================================  ==========  ============================================================================
start                                         end                                           slack (ps)  dominant stage
============================================  ============================================  ==========  ============================================================================
``antenna[2].fifo/storage[3][34]$_DFFE_PP_``  ``antenna[2].fifo/storage[0][41]$_DFFE_PP_``  +13.2       ``antenna[2].fifo/storage[3][34]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)`` 33.8 ps
============================================  ============================================  ==========  ============================================================================

Both modes share the worst hold path, between two storage flops of port 2's
FIFO in rxclk2, where the launching flop's clock-to-output dominates; its slack
of 13.2 ps is after the 10 ps hold uncertainty.

IR drop
-------

Static, from the sign-off run's ``ir`` check with the 16 um feed points on the
M9 straps (80 for VDD, 120 for VSS):

====  ==============  ==============  ============
rail  worst drop      average drop    share of VDD
====  ==============  ==============  ============
VDD   13.2 mV         3.62 mV         1.89%
VSS   8.84 mV         2.38 mV         1.26%
====  ==============  ==============  ============

Power on the workload: 76.8 mW (sign-off ``power_mw``; the SRAMs' share rests on
their typical-only view).

Clock trees
-----------

From ``scripts/clock_tree.tcl`` on the final database with the extracted
parasitics:

========  ======  ======  ===========  =========  =====================
clock     corner  sinks   insertion    skew       judged
========  ======  ======  ===========  =========  =====================
core_clk  SS      10,652  289.2 ps     150.3 ps   insertion pass, skew FAIL (80 ps)
core_clk  FF      10,652  200.9 ps     116.6 ps   skew FAIL (80 ps)
rxclk0-3  SS      412     95.0-104.4   15.8-20.3  pass
rxclk0-3  FF      412     58.5-64.2    13.0-16.8  pass
========  ======  ======  ===========  =========  =====================

The earliest core_clk sink is an SRAM, ``lanes[1].block_store/stream[1].pair[1]``
at 138.9 ps SS (84.4 ps FF), against the flops' 289.2 ps. Cause: the clock
tree stage moves each SRAM clock gate to the tree net whose arrival leads the
flops' middle by the gate's delay, and corrects the choice over three passes
with the delay seen after the last. On this placement the third pass moved that
gate to ``net15274``, whose driver arrives at 45.2 ps, from a net where the
SRAM had been 31 ps late; the passes end there, with no pass left to see the
overshoot. At CTS the SRAM sat at 177.6 ps against 326.0 ps (skew 148.4 ps).
Sign-off's clocks, slack and electrical checks pass with it, so the miss is
the project's own skew budget. The fix is in the clock tree stage: keep the best choice over the
passes and stop only within 10 ps of the middle. It needs a run from the clock
tree on, and stays open (``signoff/pending``).

Classes of the closure
----------------------

================================  ==========================================================
class                             in run r11
================================  ==========================================================
starting utilization              fixed: 52.992% on the floorplan, the outline sized from the
                                  first floorplan's own cell area with the tie cells
crossing bounds                   fixed: every set_max_delay is at most the source's period;
                                  the read pointer's went from 2034.5 ps to 1000 ps; crossings
                                  and exceptions pass
port resets against the pin       the lock's new budget; timed from the rxclkP pin; slack and
                                  constrained pass
scan hold                         not in this run: 5,888 hold buffers after the tree. Chains
                                  ordered again on the built tree (flow/scan_reorder.tcl, not
                                  yet in the flow) cut r9's 6,218 to 4,252 on the same
                                  placement, scan shift passing; it enters with the next run
ECO incremental route             not in this run: the ECO routed every signal net again;
                                  cause found since (runs/r13_eco_incremental.rst)
decap before detailed routing     not in this run: the routed block has no decap cells;
                                  flow/decap.tcl placed and checked on r9's global route
found by the clean run            core_clk skew (above; the search fixed at one stage in
                                  runs/r12_cts_gate_lead.rst); nothing else failed
================================  ==========================================================

Hand-off views
--------------

``make handoff`` on run r11's final database (``HANDOFF_ODB``, ``HANDOFF_GDS``
and ``HANDOFF_SPEF`` naming it, two threads, beside the release run): 22 steps
passed, 0 failed, in 699 s. Both extractions equal the final stage's SPEF but
for its date; the capture band table of the hand-off equals the one above.
``make handoff-bad`` on these views: every read-back check failed on its bad
view, as it must. The
generated tables of the integration notes come from these views
(``make handoff-doc HANDOFF_RUN=r11``).

Release run
-----------

``signoff run signoff/rxdfe.toml --release -j 12`` in the same clone (commit
4daa82e with the run's ``runs/signoff.csv``) on the same final database, after
the run, 4,877 s beside the hand-off build::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxdfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its equivalence check noted that 3 of 38,603 compare points rest on 20,000
random cycles rather than a full proof (``lanes[0].correction.u_iq_correct.total_imag[39]``,
``output_stream.m_axis_tdata[54]``, ``output_stream.skid_data[54]``).
