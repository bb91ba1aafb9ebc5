Integration notes
=================

``rxdfe`` is delivered as one hard block with sixteen SRAM macros inside. It
sits between the RF interface PHY, which feeds the four antenna ports on its
west edge, and the demodulator, which takes the AXI4-Stream on its east edge.
The gain port, the slot strobe, the register port and the core clock and reset
are on the north edge, and the test pins on the south edge. Pin positions are
given in :doc:`floorplan`.

Clocks
------

=====================  ==========================  ============  ==================================
clock                  source                      frequency     the chip provides
=====================  ==========================  ============  ==================================
``core_clk``           modem clock generator       1.0 GHz       one tree shared with the
                                                                 demodulator, balanced to the
                                                                 block's insertion
``rxclk0`` to ``3``    RF interface PHY, one       491.52 MHz    forwarded with the port's data,
                       forwarded with each port                  asynchronous to every other clock
all five               tester                      100 MHz       in scan shift
=====================  ==========================  ============  ==================================

The block's ``core_clk`` insertion is at most 350 ps at SS, and the measured
figures at SS and FF come with the views. The block assumes 30 ps of setup and
10 ps of hold uncertainty on ``core_clk`` and 50 ps and 10 ps on each rxclk.
An rxclk may be stopped at any time. Its port delivers nothing then, and the
other ports run on.

Resets
------

``rst_n`` and ``rx0_rst_n`` to ``rx3_rst_n`` are active low and may be
asserted at any time, in any order and overlapping.

==============  ===================================================  ==============================
reset           release                                              minimum low time
==============  ===================================================  ==============================
``rst_n``       asynchronous, synchronized inside                    16 ``core_clk`` cycles and 4
                                                                     cycles of each running rxclk
``rxP_rst_n``   synchronous to ``rxclkP``: it must change 0.30 to    32 ``core_clk`` cycles and 4
                1.32 ns after a rising ``rxclkP`` edge at the pin,   ``rxclkP`` cycles
                with ``rxclkP`` running
==============  ===================================================  ==============================

The release of ``rxP_rst_n`` fixes which frame has index 0, and the RF
control block must count ``rf_gain_sample`` from the same frame by the edge
rule in :doc:`interface` (Antenna port). The PHY should therefore drive
``rxP_rst_n`` from the ``rxclkP`` domain like the data. A port whose clock
starts after its last port reset must be reset again once the clock runs,
since its sample index is cleared only by the port reset in its own clock.
A core reset alone leaves every sample index running, and the block restates
every antenna's gain index on the gain port afterwards.

Antenna ports
-------------

Each port carries a 12-bit word and the frame bit on every rising ``rxclkP``
edge. Data and frame change 0.30 to 1.32 ns after the edge at the pin, a
window that includes the PHY's clock-to-output and its lane skew. Inside the
block the 13 lanes of a port are matched within 50 ps at SS and FF, and the
per-lane table of this capture band is part of the hand-off.

Gain port and slot strobe
-------------------------

A word (``rf_gain_valid`` high for one cycle) tells the RF control block to
switch antenna ``rf_gain_antenna`` to ``rf_gain_index`` so that the step first
affects sample ``rf_gain_sample``. The outputs are registered next to their
pins with a 500 ps output delay. ``RF_LAT`` must cover the RF control block's
time from the word to the step at the converter plus the path from the
converter to the block's pins. The block's own part is at most 7 frames
(:doc:`clocking`, Minimum RF latency), so ``RF_LAT`` must be at least 7 plus
that time in frames of 8.14 ns, and never below 16. The reset value of 64
allows 468 ns.

``slot_strobe`` is a one-cycle pulse synchronous to ``core_clk``, with a
400 ps input delay.

Output stream
-------------

The AXI4-Stream has a 450 ps output delay on ``m_axis_tdata``,
``m_axis_tlast`` and ``m_axis_tvalid``, and a 450 ps input delay on
``m_axis_tready``. ``m_axis_tvalid`` never waits for ``m_axis_tready``. It
falls without a transfer only when the core reset is asserted, and the
receiver must accept that. Blocks of different streams may come in any order.

Register port
-------------

The requester drives ``cfg_addr``, ``cfg_write`` and ``cfg_wdata``, then raises
``cfg_req`` and holds all of them stable until it has seen ``cfg_ack`` high.
It must take ``cfg_ack`` through a synchronizer of two flops or more in its
own clock and read ``cfg_rdata`` only after that, since the block bounds
``cfg_ack`` and ``cfg_rdata`` to 1.0 ns at its pins and holds ``cfg_rdata``
while ``cfg_ack`` is high. The configuration registers (``CTRL`` to
``LOOP_CFG``) should be written while no stream is live.

Supply
------

VDD and VSS enter through the block's M9 straps, which are its supply pins.
The block assumes bump pads of 16 um at a 50 um pitch for each rail over its
whole area, VDD and VSS interleaved, and its static drop is signed off with
those pads as the feed points. The 3% static drop of each rail is the whole
budget of this block. Drop in the package, the bumps and any chip grid above
the M9 pins comes on top and is the chip's to budget. The block's power is
about 67 mW on the workload (estimate until the power check has run), of
which about 37 mW is in the SRAMs.

Test
----

``test_mode`` and ``scan_en`` must be held at 0 in operation. In scan shift
they are 1, every clock runs at 100 MHz, and the resets are held inactive.
The block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``: chains
0 to 3 in ``rxclk0`` to ``rxclk3`` and chains 4 to 15 in ``core_clk``. Every
scan flop inverts, and the chain table gives each chain's length and parity.

Port limits
-----------

The block's timing assumes every input driven by ``BUFx2_ASAP7_75t_R`` or a
stronger driver, and at most 4 fF on every output. The port budgets are those
of :doc:`clocking` (Clocks and budgets), in func only.

Hand-off views
--------------

========================  ==================================================
view                      contents
========================  ==================================================
GDS                       the routed block with its SRAMs
LEF                       outline, pins, M9 supply pins and obstructions
Liberty                   SS and FF, each written in a session of its own
netlist                   the final Verilog netlist
SPEF                      extracted parasitics at SS and FF
SDC                       one per mode (func and shift)
capture band table        all 52 lanes at SS and FF
scan chain table          order and inversion parity of every chain
clock figures             ``core_clk`` insertion and skew at SS and FF
========================  ==================================================

The Liberty views are written from constraints without a driving cell on the
clock ports, so that no arc counts the clock port's driver twice.
