r5 to r7: tree, global and detailed routing
===========================================

The flow of r4 with the tree of e9 (SLVT ``BUFx12f`` buffers, ``ICGx5`` gates
driven from the register tree through buffers of their own) was built through
``make cts``, ``make grt`` and ``make route`` on the placed database of r3c.

r5: antenna repair at global route did not end
----------------------------------------------

Global routing of the r4a tree had no overflow (686,721 um), and repair on
its parasitics fixed 7 setup endpoints and added 58 hold buffers. The stage
then stayed in antenna repair for 17 minutes on 2 to 3 cores::

  Repair antennas...
  [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.

The kit has no antenna rules and no diode, so the run was stopped, and
antenna repair is now skipped at global and detailed routing
(``SKIP_ANTENNA_REPAIR``, ``SKIP_ANTENNA_REPAIR_POST_DRT``).

r6: tree and global route
-------------------------

Arrivals from the ``core_clk`` pin without derates, at placement with the
clock wire estimated on M5:

=======  =================  =================  ==========  =======
corner   flops (ps)         SRAMs (ps)         insertion   skew
=======  =================  =================  ==========  =======
SS       275.6 to 350.0     275.6 to 317.3     350.0       74.4
FF       178.3 to 253.0     173.5 to 209.1     253.0       79.5
=======  =================  =================  ==========  =======

Both figures sit at their limits (350 ps, 80 ps) before routing. The tool's
own ``report_clock_latency`` at global route, with the 5% derates, read 258.6
to 362.1 ps at SS and 164.9 to 257.9 ps at FF. The project's clock check
estimates clock wire at the platform's 51 ohm/um before extraction, so it
reads 470 ps and 164 ps at this stage and is judged only on the routed,
extracted database.

The rxclk trees have one root buffer each (``clknet_0_rxclkP``), which drives
the capture column's clock buffer and the rest of the domain. At SS their
insertion is 108 to 128 ps with 14 to 21 ps of skew.

=======================================  =============  ============
figure                                   after tree     global route
=======================================  =============  ============
setup WNS at SS                          +0.1 ps        +1.0 ps
setup WNS at FF                          +312.3 ps      +301.9 ps
hold WNS at SS                           +23.5 ps       +22.4 ps
hold WNS at FF                           +6.6 ps        +8.0 ps
TNS                                      0              0
hold buffers added                       1,201          161
overflow                                                0
wire length                                             682,382 um
run time                                 7 min          11 min
=======================================  =============  ============

Global routing used at most 27% of any layer (M3), so the detailed route was
started.
