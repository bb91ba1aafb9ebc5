Run r15: the ECO again, the final stage and sign-off
====================================================

What was run
------------

``make signoff NUM_CORES=12`` in the build of run r14 (``runs/r14_clean.rst``),
after the ECO fix of commit a1581a4. The stages up to detailed routing were up
to date, since their inputs had not changed, so their databases are run r14's.
The ECO ran again from 18:57 (every signal net routed again, 0 markers) and the
final stage after it.

The first sign-off run on that final database failed ``placement`` (every
decap cell overlapped a filler cell) and ``drc`` (215,082 LIG to gate spacing
and 115 VT overlap markers, both where the cells overlapped). The ECO places
its decap cells through odb after its detailed placement, and the filler
placement of the same session still saw their rows as free. The final stage
now removes the fillers and places them again in its own session
(``flow/final_pre.tcl``, commits 174fb97 and ac1b885), where
``check_placement`` passes. That run was stopped, and ``make signoff`` was run
once more on commit ac1b885: the final stage, the whole
``signoff run signoff/rxdfe.toml --record`` (12 jobs) and the own checks. The
run's ``runs/signoff.csv`` is committed as it was recorded, and the routed
layout picture ``doc/layout.png`` is this run's.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  bench        19 of 19 items passed, 84 s
    PASS  placement    4 of 4 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  mutants      2 of 2 items passed, 229 s
    PASS  gatesim      24 of 24 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 435 s
    PASS  drc          3 of 3 items passed, 843 s
    PASS  power        7 of 7 items passed, 1050 s
    PASS  rtl          7 of 7 items passed, 1143 s
    PASS  parasitics   3 of 3 items passed, 1217 s
    PASS  electrical   13 of 13 items passed, 1217 s
    PASS  slack        42 of 42 items passed, 1220 s
    PASS  corners      11 of 11 items passed, 1221 s
    PASS  crossings    10 of 10 items passed, 1260 s
    PASS  grid         7 of 7 items passed, 1677 s
    PASS  ir           2 of 2 items passed, 1856 s
    PASS  macros       7 of 7 items passed, 1856 s
    PASS  constrained  19 of 19 items passed, 1870 s
    PASS  clocks       34 of 34 items passed, 1870 s
    PASS  sdc          24 of 24 items passed, 1870 s
    PASS  exceptions   3 of 3 items passed, 1870 s
    PASS  routing      6 of 6 items passed, 2051 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxdfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of the same run::

    final: passed in 776 s (clock and capture checks of the final stage)
    signoff: passed in 2067 s, SIGNOFF PASS rxdfe: 28 passed
    capture_band: passed, every port within 0.3 ps of its band at SS and FF (limit 50 ps)
    clock_tree: passed, core_clk insertion 286.7 ps at SS (limit 350 ps), skew 36.1 ps
                at SS and 37.8 ps at FF (limit 80 ps)
    vt_share: passed, SLVT 0.9% of cells, core 220.104 x 248.400 um (aspect 1.129),
              starting utilization 52.992% (53%, at most 0.013 points below)
    scan_shift: passed, 16 chains traced and shifted, 0 of 256 bits wrong on each
    four_state: passed in every case
    7 passed, 0 failed
    make exit 0

The summary also listed the own pending row of the core_clk skew, which the
clone still held; the row is removed with this record.

Stages
------

=====================  ==============================================================
stage                  figures (tool lines)
=====================  ==============================================================
up to detailed route   run r14's (``runs/r14_clean.rst``)
ECO                    ``eco: run, routed setup WNS 23.5 ps at SS, hold WNS -6.3 ps at
                       FF, 47 slew violations``; ``557622 filler and decap cells
                       removed``; ``66 gates behind tie cells replaced by 154 tie
                       cells, one a load``; ``1747 cells added, resized, moved or
                       rewired``; ``decap: 58362 decap cells, 10628.6 um2, in 36958 of
                       78994 free gaps``; every signal net routed again: ``eco:
                       detailed route left 0 DRC markers``; ``eco: after repair, setup
                       WNS 21.8 ps at SS, hold WNS 10.4 ps at FF, 0 slew violations``
final                  ``final: 862959 filler cells placed again``; setup 21.8 ps SS,
                       hold 10.4 ps FF (the flow's report); sign-off:
                       setup +21.8 ps, hold +10.4 ps
=====================  ==============================================================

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

Four of the five start at lane 0's ``entry[40]`` and end at IQ correction
weights behind one ``BUFx6f`` (``place12315``); the fifth is lane 1's digital
gain, the worst path of run r11.

Worst hold path at FF, func
---------------------------

============================================  =======================================================  ==========  ============================================================================
start                                         end                                                      slack (ps)  dominant stage
============================================  =======================================================  ==========  ============================================================================
``lanes[1].block_store/sample_q[8]$_DFF_P_``  ``lanes[1].block_store/stream[2].pair[0].memory/macro``  +10.4       ``lanes[1].block_store/sample_q[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)`` 61.6 ps
============================================  =======================================================  ==========  ============================================================================

Worst hold path at FF, shift
----------------------------

============================================  =======================================================  ==========  ============================================================================
start                                         end                                                      slack (ps)  dominant stage
============================================  =======================================================  ==========  ============================================================================
``lanes[1].block_store/sample_q[8]$_DFF_P_``  ``lanes[1].block_store/stream[2].pair[0].memory/macro``  +10.4       ``lanes[1].block_store/sample_q[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)`` 61.6 ps
============================================  =======================================================  ==========  ============================================================================

Both modes share the worst hold path, from a sample register into an SRAM's
data input in lane 1's block store. The SRAMs are now clocked at the flops'
middle instead of early, so their inputs carry the hold that the flops' paths
carry; the slack of 10.4 ps is after the 10 ps hold uncertainty, and the
SRAM's hold time rests on its typical-only view.

IR drop
-------

Static, from the sign-off run's ``ir`` check with the 16 um feed points on the
M9 straps (80 for VDD, 120 for VSS):

====  ==============  ==============  ============
rail  worst drop      average drop    share of VDD
====  ==============  ==============  ============
VDD   13.2 mV         3.61 mV         1.89%
VSS   9.14 mV         2.38 mV         1.31%
====  ==============  ==============  ============

Power on the workload: 76.8 mW (sign-off ``power_mw`` 76.7548; the SRAMs'
share rests on their typical-only view). The decap cells change neither
figure, since the drop is static.

Clock trees
-----------

From ``scripts/clock_tree.tcl`` on the final database with the extracted
parasitics:

========  ======  ======  ===========  =========  =====================
clock     corner  sinks   insertion    skew       judged
========  ======  ======  ===========  =========  =====================
core_clk  SS      10,652  286.7 ps     36.1 ps    pass (350 ps, 80 ps)
core_clk  FF      10,652  197.7 ps     37.8 ps    pass (80 ps)
rxclk0-3  SS      412     95.0-103.9   15.9-19.9  pass
rxclk0-3  FF      412     58.7-63.8    13.2-16.4  pass
========  ======  ======  ===========  =========  =====================

The SRAMs now sit inside the flops' spread: the clock tree stage left every
SRAM within 8.5 ps of the flops' middle arrival (run r14). Release 1.0 had
150.3 ps of skew at SS from one SRAM clocked near the root.

Hold buffers
------------

Every hold buffer of every stage, counted in the databases:

=======================  =====================  =====================
database                 run r11 (release 1.0)  runs r14 and r15
=======================  =====================  =====================
after the clock tree     5,985, 439.1 um2       4,092, 301.1 um2
final                    6,654, 487.9 um2       4,833, 355.2 um2
=======================  =====================  =====================

Classes of the closure
----------------------

================================  ==========================================================
class                             in runs r14 and r15
================================  ==========================================================
starting utilization              closed in run r11 (52.992%); the floorplan is r11's
crossing bounds                   closed in run r11; crossings and exceptions pass
SRAM clock skew                   fixed: six passes, each gate's best net kept, the stage
                                  fails beyond 10 ps; skew 36.1 ps SS and 37.8 ps FF
scan hold                         fixed at its cause: chains ordered on the built tree, links
                                  between leaf nets 4,921 to 917, hold buffers after the tree
                                  5,888 to 3,995 (``RSZ-0032``)
ECO incremental route             not closed: the extraction in its own process removed the
                                  unreached pins of run r13, but in run r14 the incremental
                                  route stopped with DRT-1231 and left markers at new cells;
                                  the ECO routes every signal net again (about 25 minutes of
                                  detailed route at 12 threads), since the decap cells are
                                  placed again after its repair
decap before detailed routing     fixed: 58,458 decap cells before the first detailed route,
                                  58,362 placed again by the ECO before its route; DRC, LVS
                                  and IR pass
found by the runs                 the ECO's markers beside decap cells (run r14) and the
                                  filler cells over the decap cells (run r15's first final
                                  database), each fixed as above
================================  ==========================================================

Hand-off views
--------------

``make handoff`` on run r15's final database (two threads, beside the sign-off
run): 24 steps passed, 0 failed, in 676 s. ``make handoff-bad`` on these views:
every read-back check failed on its bad view, as it must. The generated tables
of the integration notes come from these views (``make handoff-doc
HANDOFF_RUN=r15``). The scan chain view lists the same flops in the same order
as the flow's chain table.

Release run
-----------

``signoff run signoff/rxdfe.toml --release -j 12`` in the same clone (commit
ac1b885 with the run's ``runs/signoff.csv``) on the same final database, from
21:05 beside the last own checks, 1,899 s to its last check::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxdfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its equivalence check noted, as in run r11, that 3 of 38,603 compare points
rest on 20,000 random cycles rather than a full proof.
