r3: placement through the project Makefile
==========================================

``make place`` built synthesis, floorplan, global placement and placement in
``build/rxdfe``. It took three attempts, each of which decided something.

r3a: repair stopped on a kept capture flop
------------------------------------------

``repair_design`` had to buffer the long scan path from the south pin of
chain 2 into its first flop, a capture flop of port 2, which the capture
script had marked don't-touch::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'antenna\[2\].capture/capture_data\[0\]$_DFF_P_/SI' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_in_buffered_2

The capture flops are now fixed in place but not kept from repair. The port
buffers, the lane nets between pin, buffer and flop, and the four capture clock
buffers stay don't-touch, which is what keeps hold repair off the lanes.

r3b: the capture buffers had no supply
--------------------------------------

The placed database met timing, but the floorplan check found 112 supply pins
open, on the 52 port buffers and 4 clock buffers of the capture columns::

  capture_clock_015133 VDD
  FAIL: 112 supply pins unconnected

``global_connect`` skips don't-touch instances, and the capture script kept
them before connecting. It now connects first. Repair and timing repair also
end with ``global_connect`` for the cells they add.

r3c: result
-----------

Commit e9148b7 (the RTL as synthesized; its content hash equals the stamp of
this run).

===========================================  =====================
figure                                       value
===========================================  =====================
logic cells at synthesis, buffers aside      109,823
standard-cell area at synthesis              16,557 um2
scan flops                                   12,136 in 16 chains
chains 0 to 3 (rxclk0 to rxclk3)             393 flops each
chains 4 to 15 (core_clk)                    880 or 881 flops
die                                          220.428 x 252.720 um
core                                         217.836 x 248.400 um
aspect ratio                                 1.140
starting utilization                         53.0%
placed cells (taps aside), area              119,818, 16,543 um2
placed utilization (cells and SRAMs)         51.3%
SLVT share                                   0.0%
func, SS setup WNS / TNS                     +29.2 ps / 0
func, FF hold WNS                            +0.1 ps
shift, SS setup WNS                          +241.1 ps
shift, FF hold WNS                           +10.9 ps
hold buffers                                 147
floorplan check                              all 53 items passed
early sign-off                               PARTIAL, 5 of 5 checks passed
===========================================  =====================

Timing is at placement, with estimated parasitics and ideal clocks, 5% OCV and
the locked uncertainties. The SRAM figures rest on its typical-only model and
are estimates. The closest path families at the slow corner are:

=======================================================  =========  =========
path family                                              endpoints  worst
                                                         < 150 ps
=======================================================  =========  =========
``u_iq_correct`` weight to corrected product             128        +29.2 ps
FIFO read register to ``u_dc_remove``                    64         +68.7 ps
lane staging to ``u_iq_correct``                         56         +75.5 ps
inside ``u_nco_derotate``                                67         +84.8 ps
``u_dc_remove`` to ``u_iq_correct``                      28         +90.6 ps
lane staging to ``u_digital_gain``                       37         +103.2 ps
``u_dc_remove`` to ``u_power_detect``                    26         +106.7 ps
=======================================================  =========  =========

The FIFO read register to ``u_dc_remove`` crosses from the port columns on the
west edge into the lane, and the plan expects up to 115 ps more from skew and
clock OCV on such paths once the tree is built. It is the first candidate for
a register stage at the lane's input. Nothing was routed, and no clock tree
was built.
