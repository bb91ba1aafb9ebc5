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

r7: detailed route
------------------

Detailed routing ended with no violations after 64 iterations at most
(28,125 after the first, 46 after the fourth, 0 at the end), 497,508 um of wire
(M2 140,278, M3 241,256, M4 75,754, M5 20,239, M6 13,696, M7 695 um) and
1,101,101 vias. The router took 41 minutes on 12 threads and 21 GB. The
stage took 79 minutes, because ``check_antennas`` afterwards spent 37 minutes
on one net with 12,153 pins. That net is ``scan_en`` behind its port buffer:
``repair_design`` leaves nets held by case analysis alone, so no buffer tree
was ever built for the scan enable, and its slew was never checked.

r8: extraction, ECO and final
-----------------------------

With extracted parasitics, read for each corner:

=================  ==========  ============
figure             SS          FF
=================  ==========  ============
setup WNS          +31.1 ps    +305.2 ps
hold WNS           +5.4 ps     -3.1 ps
hold TNS           0           -9.0 ps
core_clk insertion 297.2 ps    214.2 ps
core_clk skew      57.5 ps     61.9 ps
rxclk skew         17 to 22 ps 14 to 18 ps
capture band       0.3 ps      0.3 ps
=================  ==========  ============

The clock and capture figures are the project's own checks on the extracted
database, and all pass. The hold misses are on rxclk FIFO flops
(``antenna[2].fifo/read_pointer_sync``, ``write_binary``), 11 ps below what
global route had shown.

The ECO stage repaired them with 47 hold buffers and stopped in detailed
routing::

  INSTTERM: (INST/CELL/TERM/NET) lanes\[1\].correction/u_power_detect/u_squares/_2227_ MAJx2_ASAP7_75t_L B net6648
  Error: checkConnectivity break, net net7017
  [ERROR DRT-0206] checkConnectivity error.

Repair also swaps the pins of commutative inputs, which changes a cell's nets
without moving it, and the script only looked for added, resized and moved
cells. It now compares each cell's nets and orientation too, and if the
router still stops it destroys every signal wire and routes the block again.
The final stage was run by hand on the r7 database without the ECO, to get
the GDS (6_final.gds), the per-corner report and the layout picture.

The next run builds a scan enable tree before the clock tree (320 buffers on
``scan_en`` and ``test_mode``) and raises the hold margin from 8 to 16 ps, to
cover the 11 ps that extraction took.
