Run r12: the SRAM clock gates' search at the clock tree stage
=============================================================

An experiment at one stage, not a flow run: the clock tree stage of run r11
again, on run r11's placement (``build/rxdfe/place.odb``), with the change in
``runs/r12_cts_gate_lead.diff`` to ``flow/cts_post.tcl``. ORFS ``do-4_1_cts
do-4_cts`` at three threads, 14 minutes, with the constraints of commit
4daa82e. The change is not in the flow of release 1.0; it goes in with the
next full run.

Cause in run r11: the search that moves each SRAM clock gate to the tree net
whose arrival leads the flops' middle by the gate's delay ran three passes.
Its third pass moved lane 1's stream 1 pair 1 gate to a net 45 ps from the
root and no pass was left to see it, so that SRAM was clocked at 177.6 ps at
CTS (138.9 ps routed) against the flops' 326.0 ps (289.2 ps routed).

Change: six passes; each SRAM's best net over the passes is kept and the
gate goes back to it at the end; the stage fails (FLW-0731) if an SRAM stays
more than 10 ps from the flops' middle.

Result (tool lines)::

    cts: 0 gates returned to their best net; SRAMs within 8.5 ps of the flops' middle
    [INFO RSZ-0032] Inserted 5944 hold buffers.
    cts slow setup wns 24.2 ps tns 0.0 ps
    cts fast hold wns 15.4 ps tns 0.0 ps

``scripts/clock_tree.tcl`` on the stage's database (placement estimate):

==========  ======================  ======================
corner      run r11 after the tree  run r12 after the tree
==========  ======================  ======================
SS          insertion 326.0 ps,     insertion 323.0 ps,
            skew 148.4 ps (FAIL)    skew 42.1 ps (pass)
FF          skew 111.9 ps (FAIL)    insertion 222.9 ps,
                                    skew 41.7 ps (pass)
==========  ======================  ======================

Every SRAM lies 0.5 to 8.5 ps after the flops' middle. Routing, ECO and the
sign-off run were not run on this database.
