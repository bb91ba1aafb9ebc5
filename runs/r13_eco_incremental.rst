Run r13: why the ECO's incremental route fails
==============================================

Experiments on a copy of run r9's routed database (the ECO stage's input) and
on a 20 x 16 um window cut from it, at three threads; not a flow run. The
changed ECO script is ``runs/r13_eco_incremental.diff`` against
``flow/eco.tcl``; it is not in the flow of release 1.0.

Cause. The ECO session runs ``extract_parasitics`` on the routed block before
it repairs, and the extraction changes the routed wires in memory. The
detailed router then takes those wires as existing routing, cannot reach the
pins, and stops:

- Window, detailed route with no edit: 0 violations. The same route right
  after ``extract_parasitics`` in the session: 14,303 violations, "pin not
  visited" on 64 nets, and ``[ERROR DRT-0206] checkConnectivity error.``
- Window, cells moved, only the changed nets' wires removed, incremental
  route, no extraction in the session: 14 nets routed again, 0 violations.
- Whole block with the in-session extraction: 2.6 million markers in the first
  pass, 12,270 "pin not visited", DRT-0206 on ``net7017`` (a tie net whose
  pins, guides and wire the ECO had not touched). Run r9's own ECO log shows
  9,726 nets with "pin not visited".

GRT-0116, seen once before, did not occur; ``global_route -end_incremental``
passed.

Change: the extraction before the repair runs in a process of its own and the
ECO session only reads its SPEF at each corner; the ECO then follows the order
of an incremental ECO (fillers removed, ``global_route -start_incremental``
before the first edit, repair, detailed placement, wires removed only on nets
whose pins changed, ``-end_incremental``, detailed route, fill), with the full
reroute kept as a recorded fallback.

Result on the whole block: timing before the repair equals run r10's (setup
28.8 ps at SS, hold -3.5 ps at FF, 54 slew violations), so the separate
extraction reads the same parasitics; 1,669 cells changed and 1,404 nets
routed again; the incremental global route passed; the detailed route had 0
"pin not visited" and 405 violations at 40% of its first pass, against
1,044,756 at 30% before the change. The run was stopped there because the
session held 22.9 GB beside a full flow run. Not yet seen: the incremental
route to its end with no marker, timing after it, and the fallback path.
