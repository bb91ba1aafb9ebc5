Interface
=========

This page gives what is seen at the ports and registers of ``rxdfe``, fully
enough to verify the block from. Arithmetic is given in
:doc:`specification`.

Ports
-----

===============================  =====  =========  ==========  ========================================
port                             width  direction  clock       description
===============================  =====  =========  ==========  ========================================
``core_clk``                     1      in                     core clock, 1.0 GHz
``rst_n``                        1      in         async       core reset, active low
``rxclk0`` .. ``rxclk3``         1      in                     antenna port clocks, 491.52 MHz
``rx0_rst_n`` .. ``rx3_rst_n``   1      in         rxclkP      port resets, active low
``rxP_data``                     12     in         rxclkP      antenna words, signed
``rxP_frame``                    1      in         rxclkP      high on the I0 word of a frame
``m_axis_tdata``                 64     out        core_clk    output beat
``m_axis_tlast``                 1      out        core_clk    last beat of a block
``m_axis_tvalid``                1      out        core_clk
``m_axis_tready``                1      in         core_clk
``slot_strobe``                  1      in         core_clk    one-cycle slot pulse
``rf_gain_valid``                1      out        core_clk    one-cycle gain word strobe
``rf_gain_antenna``              2      out        core_clk
``rf_gain_index``                5      out        core_clk    RF gain index, one decibel a step
``rf_gain_sample``               16     out        core_clk    landing sample index
``cfg_req``                      1      in         async       register request
``cfg_write``                    1      in         async       1 for a write, held with ``cfg_req``
``cfg_addr``                     8      in         async       word address, held with ``cfg_req``
``cfg_wdata``                    32     in         async       held with ``cfg_req``
``cfg_ack``                      1      out        core_clk
``cfg_rdata``                    32     out        core_clk    held while ``cfg_ack`` is high
``test_mode``                    1      in         static      0 in operation
``scan_en``                      1      in         static      0 in operation
``scan_in``                      16     in         shift       chain inputs
``scan_out``                     16     out        shift       chain outputs
===============================  =====  =========  ==========  ========================================

Port timing
~~~~~~~~~~~

=================================  ======================================================
port                               budget
=================================  ======================================================
``rxP_data``, ``rxP_frame``        valid from 1.32 ns to 0.30 ns past the next rxclkP edge, at the pin
``rxP_rst_n``                      released synchronously to rxclkP, timed like the data
``m_axis_*`` outputs               450 ps output delay
``m_axis_tready``                  450 ps input delay
``rf_gain_*``                      500 ps output delay
``slot_strobe``                    400 ps input delay
``cfg_*``                          asynchronous
=================================  ======================================================

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and each output carries 4 fF.

Antenna port
------------

One 12-bit word arrives on every rising ``rxclkP`` edge in the order I0, Q0,
I1, Q1, with ``rxP_frame`` high on I0. Framing, sample index and the handling
of deframing errors are given in :doc:`specification`.

Index origin. ``rxP_rst_n`` must rise between two rxclkP edges, meeting the
port's input timing. Number the rising rxclkP edges at which ``rxP_rst_n`` is
sampled high as 1, 2, 3 and so on. Words sampled at edge 2 or later are seen by
the deframer, and the first frame whose I0 word, with ``rxP_frame`` high, is
sampled at edge 2 or later has index 0. The RF control block counts
``rf_gain_sample`` from the same frame.

Output stream
-------------

``m_axis_tvalid`` rises whenever a beat is ready, whatever ``m_axis_tready``
is, and the output register loads at every edge where ``m_axis_tready`` is
high or ``m_axis_tvalid`` is low. A skid buffer behind the output register
holds every beat in flight, so no beat is sent twice or lost for any
``m_axis_tready`` pattern. While the core is in reset ``m_axis_tvalid`` is 0.

Gain port
---------

``rf_gain_valid`` is high for one cycle with a word: antenna
``rf_gain_antenna`` must switch to RF index ``rf_gain_index`` so that the step
first affects that antenna's sample ``rf_gain_sample``. A word replaces an
earlier word for the same antenna that has not landed. Outside resets ``agc``
issues a word only after the antenna's previous word has landed, so
replacement happens only through the restating word after a reset. At most
one word is issued a cycle. No word is issued for an antenna whose port is in
reset, and none while the core is in reset.

Register port
-------------

The requester drives ``cfg_addr``, ``cfg_write`` and ``cfg_wdata`` and then
raises ``cfg_req``. These stay stable until the requester has seen ``cfg_ack``
high after the last core reset. ``cfg_req``
passes through a two-flop synchronizer. The access is performed at the core
edge that raises ``cfg_ack``, two to three core cycles after ``cfg_req``
rises. For a read, ``cfg_rdata`` is loaded at that edge and holds until
``cfg_ack`` falls. The requester then lowers ``cfg_req``, and ``cfg_ack``
falls two to three core cycles after that. A new request may start once
``cfg_ack`` is low.

While the core is in reset ``cfg_ack`` is 0 and no access is performed.
Counting core edges from the rise of ``rst_n``, a request that is high while
``rst_n`` is low, or that rises before the first edge, is performed at the
fourth edge, which raises ``cfg_ack``. A request that rises after the first
edge is served as usual, so no access is performed before the fourth edge.
Unmapped addresses read 0 and ignore writes, as do writes to read-only
registers.

Registers
~~~~~~~~~

Addresses are word addresses. Fields not listed read 0. A clamped field reads
back as written, and the clamp applies where the field is used.

=========  ===================  ====  ==========================  ================================================
address    name                 type  reset                       fields
=========  ===================  ====  ==========================  ================================================
0x00       ``ID``               RO    0x52584446                  identification
0x01       ``CTRL``             RW    0x7                         0 ``dc_en``, 1 ``iq_en``, 2 ``agc_en``
0x02       ``DC_SHIFT``         RW    10                          3:0 shift, clamped to 4..12
0x03       ``WIN_LEN``          RW    256                         12:0 window samples, clamped to 16..4096
0x04       ``IQ_CFG``           RW    0x1208                      3:0 ``IQ_LOG2`` (4..10), 12:8 ``IQ_MU`` (8..31)
0x05       ``AGC_TARGET``       RW    0x001001C0                  9:0 target (1/16 log2), 23:16 hysteresis
0x06       ``RF_LAT``           RW    64                          15:0 landing latency in samples, used as at least 16, must be below 2^15
0x07       ``RF_RESET``         RW    16                          4:0 RF index after a core reset
0x08       ``LOOP_CFG``         RW    0x84                        3:0 ``KP``, 7:4 ``KI``
0x10+s     ``FREQ_OFFSET[s]``   RW    0                           23:0 signed
0x18+s     ``ERR_REPORT[s]``    RW    0                           15:0 signed error report
0x20+s     ``STROBE_INDEX[s]``  RO    0                           15:0 index of the last strobe sample, 16 valid
0x28+s     ``OVERFLOW[s]``      RW    0                           15:0 dropped blocks, stops at 0xFFFF
0x30+s     ``IQ_COEF[s]``       RO    0                           15:0 ``wr``, 31:16 ``wi``
0x38+s     ``FREQ_INT[s]``      RO    0                           23:0 loop integrator ``fi``
0x40+p     ``DEFRAME[p]``       RW    0                           15:0 deframing errors of port p, stops at 0xFFFF
0x44       ``GAIN_APPLIED``     RO    0x84210                     5 bits per antenna at 5a, applied at the lane
0x45       ``GAIN_COMMANDED``   RO    0x84210                     5 bits per antenna at 5a, last issued by ``agc``
=========  ===================  ====  ==========================  ================================================

``s`` is the stream number 0 to 7 and ``p`` the port 0 to 3.
``STROBE_INDEX`` and ``DEFRAME`` clear only on a core reset and keep their
values through a port reset. ``IQ_COEF`` reads the newest computed
coefficient, which can be up to three samples ahead of the one in use. Slot
strobes must be at least four core cycles apart. After a core
reset ``GAIN_COMMANDED`` holds ``RF_RESET`` in every field (0x84210 for the
reset value 16) and ``GAIN_APPLIED`` holds 16 in every field. A port reset
sets the antenna's ``GAIN_APPLIED`` field to 16 and keeps its ``GAIN_COMMANDED``
field. The configuration registers ``CTRL`` to ``LOOP_CFG`` are
meant to be written while no stream is live. A change takes effect at the next
sample that uses it, and the reference model assumes them constant through a
run.

Event counters
~~~~~~~~~~~~~~

``OVERFLOW[s]`` and ``DEFRAME[p]`` are the twelve event counters. Each adds
one for every event (a dropped block of stream ``s``, a popped sample of port
``p`` with its ``deframe`` bit set) and stops at 0xFFFF, where further events
leave it. A write loads ``cfg_wdata[15:0]`` at the edge that performs the
access, so writing 0 clears the counter. An event at that edge is counted on
top of the written value and saturates as usual: writing 0 gives 1, and
writing 0xFFFF gives 0xFFFF. A write therefore never loses an event, and no
event is counted twice. A read returns the count and never changes it.

A driver that reads a counter and then writes 0 to it loses the events that
fall between the two accesses. To count without loss it reads once a slot and
takes the difference from the previous read, which holds as long as the
counter has not reached 0xFFFF.

In release 1.2 and earlier the counters were read-only, wrapped at 16 bits
and ignored writes. Release 1.3 changes them as the specification's ECO 1
section describes.

Requests that meet
~~~~~~~~~~~~~~~~~~

================================================  ===========================================================
case                                              outcome
================================================  ===========================================================
``ERR_REPORT[s]`` write at the strobe edge        the strobe uses the earlier report, or none; the write sets
                                                  the flag for the next strobe
two ``ERR_REPORT[s]`` writes in one slot          the later value is used; one flag
``ERR_REPORT[s]`` write, no strobe yet            held until the next strobe
strobe with no new report                         ``ep = 0``; ``fi`` holds and ``f = FREQ_OFFSET + fi``
``FREQ_OFFSET[s]`` write at the strobe edge       the strobe uses the old value
read of a counter as it increments                either value; the order is free
counter write at an event edge                    the event counts on top of the written value, saturating
read in the first access after a counter write    the written value with every event from the writing edge on
counter event while the count is 0xFFFF           the count stays 0xFFFF
``OVERFLOW[s]`` write while its port is in reset  the port reset wins and the counter stays 0; ``cfg_ack``
                                                  rises as usual
``DEFRAME[p]`` write while its port is in reset   loaded as outside a reset, since a port reset keeps
                                                  ``DEFRAME[p]``
``ERR_REPORT[s]`` write in its port's reset       no flag is set if the port reset still holds at the edge
                                                  after the access; the reset also clears a flag set before it
read of ``STROBE_INDEX`` as it is updated         either value; the order is free
gain word against a port reset                    no word for the antenna while in reset; a decision in
                                                  flight is dropped; a restating word follows the reset
gain word against a core reset                    no word while in reset; restating words for all antennas
                                                  follow
``RF_RESET`` write as a restating word is issued  the word carries either value; ``GAIN_COMMANDED`` and
                                                  later words follow the one issued
two antennas' pairs complete in one cycle         lower antenna decided first, the other one cycle later
``m_axis_tready`` low with the skid buffer full   the block stalls; no SRAM read is issued until it drains
block closes while its other SRAM is unread       the new block is dropped and ``OVERFLOW[s]`` counts it
================================================  ===========================================================

Resets
------

Every reset asserts asynchronously and is released through a ``reset_sync`` in
each domain that it clears, except on the core side of a port reset (below).
Control flops and every recursive per-stream state take a synchronous reset
from their domain's ``reset_sync``. FIFO pointers, their Gray registers and
synchronizers clear asynchronously on ``rst_n``, on both sides at once, so
that a FIFO is empty even while its rxclk is stopped.

=============  ===================================================================  ============================================
reset          what it clears                                                       minimum low time
=============  ===================================================================  ============================================
``rst_n``      the whole core: register file, lanes, ``agc``, ``freq_loop``,        16 core_clk cycles and 4 cycles of each
               ``bfp``, ``stream_out``, FIFO read sides; holds each FIFO write      running rxclkP
               side until released in that rxclkP domain. Sample indices and
               deframers are not touched. Each port's first sample after the
               reset is the first whose Q word is sampled at the first rxclkP
               edge after ``rst_n`` rises or later.
``rxP_rst_n``  port P's capture domain (deframer, index), both sides of its FIFO,   32 core_clk cycles and 4 rxclkP cycles
               and its two streams' state in every core unit. The other ports
               continue. Of the registers, only its streams' ``OVERFLOW``,
               ``IQ_COEF`` and ``FREQ_INT`` and the antenna's ``GAIN_APPLIED``
               field return to their reset values.
=============  ===================================================================  ============================================

The core side takes the port reset, as released in rxclkP, through a two-flop
synchronizer, so it is asserted and released synchronously there. A port reset
never clears a core flop asynchronously, so the shared arbiter sees clean
inputs. It empties the port's FIFO without moving the write pointer: the write
side stops writing, and the read side takes the synchronized write pointer as
its read pointer while the port reset holds. The minimum lengths cover the
synchronizers, the lane pipeline of the port's samples already in flight and
the release of every ``reset_sync``. Both resets may be asserted in any
order and overlap.

No port accepts a transfer while the logic behind it is in reset:
``cfg_ack`` stays low, ``m_axis_tvalid`` is low, words on an antenna port are
discarded, and no gain word is issued. Because the scan flops have no
asynchronous reset, ``m_axis_tvalid``, ``cfg_ack`` and ``rf_gain_valid`` fall
at the first core edge after ``rst_n`` falls. ``m_axis_tdata``,
``m_axis_tlast``, ``cfg_rdata``, ``rf_gain_antenna``, ``rf_gain_index`` and
``rf_gain_sample`` are data registers without reset and are unknown until
first loaded. The ``deframe`` flag of an entry clears when the
entry is formed, even when the FIFO then drops it.

Test pins
---------

``test_mode`` makes each ``reset_sync`` output follow its reset input. With
``scan_en`` high every scan flop shifts from ``scan_in`` to ``scan_out`` and
every clock gate is open. Chains 0 to 3 are clocked by rxclk0 to rxclk3 and
chains 4 to 15 by core_clk. ``SDFHx1`` has only an inverted output, so each
chain inverts data an odd or even number of times as given by the chain
table that the flow writes.
