r10: second ECO on the r9 routed database
=========================================

The ECO stage of commit da9e7a3 was run again on run r9's routed database
(the stages before it unchanged), to clear the misses that run r9's full
sign-off had found in the layout: the slew on constant nets and the decap
shorts. NUM_CORES was 6, beside other runs.

Constant nets
-------------

The slew miss was a TIELO feeding an INVx1 in the lane 0 DC remover whose
output drove 46 select pins. Repair leaves constant nets alone, so the ECO
now removes every inverter or buffer that a tie cell drives and gives each
of its loads a tie cell of its own::

  eco: 66 gates behind tie cells replaced by 154 tie cells, one a load
  eco: 1669 cells added, resized, moved or rewired
  eco: after repair, setup WNS 33.5 ps at SS, hold WNS 9.5 ps at FF, 0 slew violations

Fill
----

Decap cells have M1 inside them beyond their rails. Placed after routing,
they shorted routed M1 in run r9 (3,003 short markers in the router's check,
1,602 nets in LVS, 46 M1.W.1 and 2 more DRC markers). The routed block is
now filled with the FILLER cells alone, in the ECO and in its early exit.

The detailed route of the ECO ended clean after seven passes, with
501,385 um of wire and 1,126,792 vias.

=====================  ===========  ===========
figure                 r9-eco       r10
=====================  ===========  ===========
setup WNS at SS        +40.5 ps     +33.5 ps
hold WNS at FF         +9.7 ps      +9.5 ps
slew violations        47 pins      0
core_clk insertion SS  301.4 ps     301.4 ps
core_clk skew SS, FF   59.7, 64.2   61.5, 65.7
capture band, worst    0.5 ps       0.5 ps
=====================  ===========  ===========

The timing and clock figures are the flow's extraction and the project's
own checks (``make own-checks``), which all passed on the final database
but the starting utilization (53.54% against 53%, listed as pending). The
per-lane capture band table of this database is ``runs/r10_capture_band.csv``,
written by ``scripts/capture_band.py``.

Full sign-off
-------------

``signoff run signoff/rxdfe.toml -D stage=../rxdfe_fix/6_final -j 12 --record``
on this database (the build of this run was kept in its own folder) took
85 minutes and ended::

  FAIL  electrical   13 of 14 items passed, 3106 s
          fail pending/slew/*/SS: nothing fails under the pending row rxdfe:electrical:slew/*/SS: remove the row
  PASS  slack        42 of 42 items passed, 3108 s
  PASS  ir           2 of 2 items passed, 4388 s
  PASS  routing      6 of 6 items passed, 5086 s
  figures: ... setup_slack_ns=0.033522 hold_slack_ns=0.009485 ... power_mw=77.08
  SIGNOFF FAIL rxdfe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, structure, design, bench, coverage,
mutants, gatesim, equiv, rtl, crossings, placement, grid, macros, lvs, drc
(no marker beyond a stock block's), parasitics, corners, clocks, sdc,
constrained, exceptions, power (77.1 mW) and goals. IR drop is 1.92% on VDD
and 1.04% on VSS. The only failure is the pending row for the slew that this
run cured. The row is now removed; the run was not repeated after that, so
no run has yet printed the verdict without it. ``runs/signoff.csv`` holds
this run's recorded figures.
