Clocking
========

The block has five clocks, asynchronous to each other: ``core_clk`` for the
lanes and everything behind them, and one ``rxclkP`` for each antenna port's
capture domain. Data crosses between them only through the four port FIFOs,
the register port and the resets.

Clocks and budgets
------------------

=====================  =====  ===========  =================  =======================================
clock                  mode   period (ns)  uncertainty        sinks (run r3c)
                                           setup / hold (ps)
=====================  =====  ===========  =================  =======================================
``core_clk``           func   1.000        30 / 10            about 10,650 flops, 16 SRAMs, clock gates
``rxclk0`` to ``3``    func   2.0345       50 / 10            about 410 flops each
all five               shift  10.0         as in func
=====================  =====  ===========  =================  =======================================

=========================================  ============  ==================
port                                       delay (ns)    counted from
=========================================  ============  ==================
``rxP_data``, ``rxP_frame``                0.30 to 1.32  the ``rxclkP`` pin
``rxP_rst_n`` release                      0.30 to 1.32  the ``rxclkP`` pin
``m_axis_tdata``, ``_tlast``, ``_tvalid``  0.45 output   mean clock arrival
``m_axis_tready``                          0.45 input    mean clock arrival
``rf_gain_*``                              0.50 output   mean clock arrival
``slot_strobe``                            0.40 input    mean clock arrival
``cfg_*``, ``rst_n``                       bounded       asynchronous
=========================================  ============  ==================

These budgets apply in func. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and
every output carries 4 fF. Every timing run applies 5% derates, early and
late, on cells and nets, and 10% on the SRAMs, which have only a typical view.
In shift mode ``test_mode`` and ``scan_en`` are 1 by case analysis and the
resets are held inactive.

The core_clk tree
-----------------

``core_clk`` enters on the north edge at x = 59.52 um and has one tree. The
tree is built with the clock wire resistance and capacitance of M5
(19.3 ohm/um against the platform's estimate of 51) and large buffers
(``BUFx12f``). The SRAM clock pins are taken off the clock net before the tree
is built and put back on the register tree afterwards, because the tree
builder otherwise gives the SRAMs a tree of their own and clocks them far
from their flops. Clock gates are placed next to their registers.

Each SRAM's clock comes through its own clock gate, which the clock tree stage
clocks from the register tree once the tree is built. The gate takes its clock
through a ``BUFx12f`` driver of its own, placed beside the driver of a tree
net, and a repeater beside the gate, so that no two gates load each other and
each gate sees a sharp edge at the end of a wire of up to 150 um. The
repeater's cell can delay the SRAM by about 25 ps but can't hasten it, so the
stage first hangs each driver on the tree net that puts the SRAM 2 to 24 ps
ahead of the flops' middle arrival with the fastest repeater (``BUFx6f``). It
reads the arrivals again after each pass of moves, since every driver loads
its net, and keeps each SRAM's best net over up to eight passes. It then gives
each repeater the buffer (``BUFx2`` to ``BUFx16f`` in the three flavors) that
brings its SRAM nearest to the middle with an edge of at most 40 ps at the
gate, and fails (``FLW-0731``) if an SRAM's clock pin stays more than 10 ps
from the flops' middle.

=================  =============  ============  ================================
figure             limit          corner        measured over
=================  =============  ============  ================================
insertion          350 ps         SS            latest flop or SRAM clock pin
skew               80 ps          SS and FF     flop and SRAM clock pins
=================  =============  ============  ================================

Insertion is measured from the ``core_clk`` pin and is held to 350 ps so
that the chip can balance the block with the demodulator on the same tree.
In the placement of run r3c the farthest sinks, the read capture flops in the
south bank's east channel, lie 372 um of Manhattan wire from the pin.
Skew is the latest minus the earliest arrival. Clock-gate clock pins are not
sinks. A gate's clock pin leads its registers by the gate's own delay
(98 ps for ``ICGx1_ASAP7_75t_R`` at SS driving 11.5 fF, 75 ps for the LVT
cell), which is part of their insertion and not skew. The gates are judged by
the timing of their enables.

Register clock gates
--------------------

From release 2.0 most registers with an enable are clocked through a
``clock_gate`` of their own group (Specification, Register clock gating). A
gate drives its 8 to 24 flops directly. Left as the tree builder places it, a
gate adds its delay to its flops' insertion (about 98 ps for
``ICGx1_ASAP7_75t_R`` driving 16 flops at SS), which breaks the insertion and
skew limits and leaves direct paths into gated flops short of hold at FF.
The clock tree stage therefore builds the tree as if the gated flops were
free. Before the tree is built each register gate's flops are moved to the
gate's clock net and the gate's clock pin is taken off it, so the builder
clusters the gated flops into leaves with the ungated ones.

The builder spreads one gate's flops over about eight of its leaves. In
release 2.0 as first built (runs r24 and r25) each gate took the place of the
leaf buffer of most of its flops and drove all of them, up to 24 flops over
about 35 um, and 182 gates drove their flops through a ``BUFx12f`` of their
own. The far flops saw slow edges (sign-off read 58 gated flop clock pins over
the 60 ps limit at TT in run r25, at most 68.6 ps), and the extra level left
gated flops up to 30 ps later than ungated ones.

From run r26 each gate's flops are grouped again by place after the tree is
built, each group at most 16 um across (half perimeter) and at most 24 flops.
Each group gets a copy of the gate at its centroid, on the enable and
``scan_en`` nets of the gate, so that every flop sits one cell below a gate
near it, as the ungated flops sit below their leaf buffer. A copy is the SLVT
cell sized for its group (``ICGx2`` up to 5 flops, ``ICGx3`` up to 10,
``ICGx4`` up to 16 and ``ICGx5`` above). Its clock pin goes on the net that
feeds the leaf buffer of most of its flops, so the copy takes the place of
that buffer. Where more than four copies would load one such net, they hang in
groups of at most six within 30 um on a ``BUFx12f`` of their own, which sits
at their centroid on the net above in place of the feed buffer. Leaf buffers
left without a load are removed. Before the gates go in, each tree buffer
whose farthest load comes 20 um nearer from its loads' centroid is moved
there, because the builder leaves some buffers of the last levels at their
branch point up to 60 um from their loads. The SRAM gates are led afterwards
as above. Skew is judged at SS and at FF, because the tree and the gates
scale differently between the corners, and insertion at SS.

The copies add load to each gate's enable and to ``scan_en``. Before hold
repair, on run r25's placement, 397 gates became 850 cells on 174 drivers,
the worst clock gating setup slack on an enable pin fell from 213.8 to
181.2 ps at SS, at most 56 gates shared one ``scan_en`` net (18 before) and at
most 11 one enable net (8 before), with no slew, capacitance or fanout
violation on either. The stage's hold repair inserted 1,300 buffers
(1,583 in run r25).

Run r30 routed the tree with 821 register gate cells on 174 drivers. The
worst gated flop clock edge is 43.1 ps at SS, 32.6 ps at TT and 27.8 ps at
FF, core_clk insertion is 304.6 ps at SS, and skew is 43.6 ps at SS and
35.7 ps at FF. Gated sinks arrive at 262.5 to 300.9 ps and the others at
261.0 to 304.6 ps at SS, so the gates make their flops no later than the
rest. The clock tree stage put every SRAM within 1.1 ps of the flops' middle.
With sign-off's parasitics of the routed block the SRAM clock pins lie
-13.8 to +19.0 ps from it at SS and -17.6 to +5.7 ps at FF, since the
drivers' wires are routed on other layers and paths than the stage
estimates.

Both lanes and all four ports are counted together in the table. Each group
lies in one unit, and a group wider than 24 flops is split by bit ranges over
several gates. Per-stream arrays gated element by element are packed vectors,
since Yosys leaves an unpacked array with several write clocks unmapped.

================  =====================================================================================  =====  =====  ========================================================================
unit              register group                                                                         flops  gates  gate enable
================  =====================================================================================  =====  =====  ========================================================================
``lane``          ``entry[23:0]``                                                                        48     2      any grant
``lane``          ``entry[41:24]``, ``entry_port``, ``weight_carrier``                                   40     2      any grant
``lane``          ``deframe_count[p]``                                                                   64     4      core reset, deframe_write[p], or a deframing error popped from port p
``lane``          ``strobe_index[s]``                                                                    136    8      core reset, or a strobe sample of stream s at stage 1
``dc_remove``     ``estimate_i``, ``estimate_q``                                                         80     4      any grant
``dc_remove``     ``accumulator_i[s]``, ``accumulator_q[s]``                                             384    16     stream_reset[s], or a write of stream s with dc_en
``power_detect``  ``remaining[s]``, ``accumulator[s]``                                                   400    24     stream_reset[s], or a sample of stream s with strobe or open window
``iq_correct``    ``sample_count[s]``                                                                    80     8      stream_reset[s], or a counted sample of stream s
``iq_correct``    ``applied_real[s]``, ``applied_imag[s]``                                               256    16     stream_reset[s], or a counted sample of stream s with counted_switching
``iq_correct``    ``statistic_real[s]``, ``statistic_imag[s]``                                           640    32     stream_reset[s], or a total of stream s with block end or iq_en
``iq_correct``    ``next_real[s]``, ``next_imag[s]``                                                     256    16     stream_reset[s], or a coefficient update of stream s
``nco_derotate``  ``phase[s]``                                                                           192    8      stream_reset[s], or an update of stream s
``nco_derotate``  ``frequency[s]``                                                                       192    8      stream_reset[s], or an update of stream s at a strobe sample
``digital_gain``  ``head_index[p]``, ``head_landing[p]``                                                 84     4      a pop with the tail valid, or a push with a pop or an empty head
``digital_gain``  ``tail_index[p]``, ``tail_landing[p]``                                                 84     4      a push to antenna p
``bfp``           ``half``, ``write_address``, ``block_range``, ``stream_sequence``                      168    8      stream_reset[st], or a sample of stream st
``bfp``           ``overflow[st]``                                                                       128    8      stream_reset[st], overflow_write[st], or a dropped block
``bfp``           ``staged[st]``                                                                         256    16     a sample of stream st
``bfp``           ``closed_range[st]``, ``block_sequence[st]``                                           96     8      a block close while not full
``bfp``           ``read_count``                                                                         18     2      not reading, or a read issue
``bfp``           ``read_word``                                                                          16     2      a read issue
``bfp``           ``capture[c]``                                                                         256    12     a read pending in channel c
``bfp``           ``entries[k]``                                                                         504    24     an entry write at pointer k
``agc``           ``total[a][c]``                                                                        304    16     a window of antenna a, carrier c
``agc``           ``index[a]``, ``restate[a]``                                                           68     4      a complete window pair or a first-sample report for antenna a
``agc``           ``rf_gain_antenna``, ``rf_gain_index``, ``rf_gain_sample``                             23     1      a gain word issue
``agc``           ``last_landing[a]``                                                                    64     4      a gain word issue for antenna a
``freq_loop``     ``integral[s]``, ``proportional[s]``                                                   256    16     an error report write for stream s
``freq_loop``     ``integrator[s]``                                                                      192    8      port_reset[s/2], or a strobe with a new report
``freq_loop``     ``proportional_used[s]``                                                               128    8      a strobe
``freq_loop``     ``freq_word[s]``                                                                       192    8      step[2]
``cfg_port``      ``win_len``, ``iq_log2``, ``iq_mu``, ``target``, ``hyst``, ``rf_lat``, ``kp``, ``ki``  64     5      core reset, or a write to the field's address
``cfg_port``      ``freq_offset[s]``                                                                     192    8      core reset, or a write to 0x10+s
``cfg_port``      ``error_report[s]``                                                                    128    8      core reset, or a write to 0x18+s
``cfg_port``      ``err_stream``, ``err_value``                                                          19     1      an access
``cfg_port``      ``cfg_rdata``                                                                          32     2      an access
``cdc_fifo``      ``rd_data`` (core_clk)                                                                 168    8      a FIFO load
``cdc_fifo``      ``storage[k]`` (rxclkP)                                                                1344   64     a push at write pointer k
total                                                                                                    7,552  397    6,208 flops and 333 gates in core_clk, 1,344 and 64 in the rxclk domains
================  =====================================================================================  =====  =====  ========================================================================

Groups of fewer than 8 flops, and registers that load in nearly every cycle
(the arbiter state, the output skid buffer on the ``m_axis_tready`` path and
the plain pipeline registers), are not gated.

A gate's enable path ends at the gate, which is clocked earlier than the
flops by the lead. The enable logic is budgeted for the lead and the gate's
setup, about 65 ps of the cycle.

The rxclk trees and the capture band
------------------------------------

Each ``rxclkP`` pin drives one port buffer with two branches. One branch is the
capture column's own clock buffer, which clocks only the port's 13 capture
flops. The other is a small tree for the rest of the domain: the deframer,
the sample index, the FIFO write side and storage and the domain's reset
synchronizers. The capture flops' insertion therefore does not depend on the
rest of the domain.

The capture band of an antenna lane (a data bit or the frame bit) is its data
delay from the pin through the port buffer to the capture flop's D pin, minus
the capture flop's clock insertion from the ``rxclkP`` pin. The 13 lanes of a
port must lie within 50 ps of each other (largest minus smallest band) at SS
and at FF, with extracted parasitics. The project's own script reports all 52
lanes at both corners, and this table is handed over with the block.

The input window itself leaves wide margins. With the data changing 0.30 to
1.32 ns after the clock edge at the pin, setup has 2034.5 - 1320 - 50 - 25 =
640 ps less the band, and hold has 300 - 10 - 6 = 284 ps plus the band
(``SDFHx1_ASAP7_75t_L``, setup at SS and hold at FF). The 50 ps band is
therefore a matching rule, met by identical lanes. Hold repair is not allowed
to add buffers on the capture lanes.

Stage budget
------------

The budget of a core_clk stage at SS is read from the kit's Liberty. The
flow maps flops and clock buffers to LVT. ``SDFHx1_ASAP7_75t_L`` at SS
(0.63 V, 100 C) with a 40 ps clock slew and 2.9 fF of load has 77.5 ps from
clock to QN, and 25.0 ps of setup on D with 40 ps slews. The RVT cell has
106 ps and 33 ps.

======================================  ==========  ==========
item                                    LVT (ps)    RVT (ps)
======================================  ==========  ==========
period                                  1000        1000
setup uncertainty                       -30         -30
clock to QN, derated by 5%              -81         -111
setup                                   -25         -33
left for logic and wire, derated        864         826
left for logic and wire, Liberty        823         787
======================================  ==========  ==========

A stage thus has about 800 ps for logic and wire. The RTL is staged for about
650 ps of logic, which leaves about 150 ps for the scan swap (about 18 ps a
path in ASAP7), placed wire, repair buffers and local skew. Placed timing at SS
must be within 50 ps of the period before routing starts.

Where launch and capture split near the root, the clock adds the full skew
limit and the derate on both non-common branches: 80 + 2 x 0.05 x 350 = 115 ps.
Paths that cross regions (a lane to its SRAM channels, the channels to
``stream_out``, ``agc`` to the north pins and to the lanes, and the broadcast
of the port resets, the slot strobe and the configuration) also carry long
wire. In the placement of run r3c the port resets reach 216 um from their
registers near the west edge to the SRAM channels, and the configuration
registers reach 144 um into the lanes, so the budget counts about 220 um, a die
width. A buffered M5 segment of 50 um (965 ohm, 8.6 fF) behind a
``BUFx4f_ASAP7_75t_L`` takes 37 ps for the buffer and 5 ps for the wire at SS,
so 220 um takes about 185 ps. Such a path keeps 823 - 115 - 185 = 523 ps, and
with the usual reserve for scan, repair and local wire about 390 ps of logic.
These paths are registered at both ends.

The critical stages are the detector accumulators and the NCO phase (one-cycle
adds with a four-way state select), the multiplier pipelines (two or three
stages each), the SRAM read into a capture flop in the channel (218 ps from the
typical-only Liberty, 240 ps with its 10% derate), the rescale shift, and
``m_axis_tready`` through a buffer tree into the output register's load
enable, which has 1000 - 450 - 30 - 25 = 495 ps for the buffer tree and the
select.

Crossings
---------

Every crossing has ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. There are no clock groups and no blanket false paths.

==========================================  ==================  ================================  ==========
crossing                                    from, to            scheme                            max delay
==========================================  ==================  ================================  ==========
FIFO write pointer (4-bit Gray) x 4         rxclkP, core_clk    two-flop ``sync_cell``            1.0 ns
FIFO read pointer (4-bit Gray) x 4          core_clk, rxclkP    two-flop ``sync_cell``            1.0 ns
FIFO storage (8 x 42 bits) x 4              rxclkP, core_clk    qualified by the synced pointer   1.0 ns
port reset as released in rxclkP x 4        rxclkP, core_clk    two-flop ``sync_cell``            1.0 ns
``cfg_req``                                 pin, core_clk       two-flop ``sync_cell``            1.0 ns
``cfg_write``, ``cfg_addr``, ``cfg_wdata``  pin, core_clk       held until ``cfg_ack`` is seen    1.0 ns
``cfg_ack``, ``cfg_rdata``                  core_clk, pin       registered, held under the ack    1.0 ns
``rst_n``                                   pin, each domain    ``reset_sync``                    1.0 ns
==========================================  ==================  ================================  ==========

The pointer bound of 1.0 ns is below the 2 ns between read pointer steps (a
port is read at most every second cycle) and the 4.07 ns between write pointer
steps, so at most one bit of a pointer is ever in flight. A storage word is
written at the edge that steps the write pointer and is loaded into the output
register at least two core edges after the first synchronizer flop has seen
that step, so 1.0 ns settles it with a full cycle to spare. The register port's
address and data are used at the edge that raises ``cfg_ack``, at least two
cycles after ``cfg_req`` rises. ``rxP_rst_n`` is not a crossing at the
``rxclkP`` reset synchronizer, where its release is timed against the pin like
the data.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
``reset_sync`` in each domain that it clears. The one exception is the core
side of a port reset, which passes through a ``sync_cell`` and is asserted and
released synchronously, so that the arbiter shared by two ports never sees an
asynchronous clear.

=============  ====================================  ==============================================
domain         synchronizer input                    clears
=============  ====================================  ==============================================
core_clk       ``rst_n``                             every core control flop and recursive state
                                                     (synchronous), FIFO read pointers and
                                                     write-pointer synchronizers (asynchronous)
rxclkP         ``rxP_rst_n``                         deframer, sample index, write-side control
                                                     (synchronous)
rxclkP         ``rst_n``                             FIFO write side held (synchronous), write
                                                     pointers and read-pointer synchronizers
                                                     (asynchronous)
core_clk       port reset as released in rxclkP,     FIFO read side of port P and the state of
               through a ``sync_cell``               port P's streams in every unit (synchronous)
=============  ====================================  ==============================================

Every valid flag that travels with the data is a control flop and takes the
synchronous reset. Pipeline data registers have no reset. Every clock-gate
enable includes its domain's reset, so the synchronous reset reaches gated
registers. The ``reset_sync`` output follows its reset pin directly when
``test_mode`` is 1.

Only ``rst_n`` clears FIFO pointers asynchronously, and it clears both sides at
once, so a FIFO is empty even while its rxclk is stopped. A port reset empties
its FIFO without moving the write pointer: the write side stops writing and
keeps its pointers, and the read side takes the synchronized write pointer as
its read pointer while the port reset holds. An asynchronous clear of the write
pointer alone would be a jump of several Gray bits at once, which the core
side's synchronizer could show one edge before the synchronized port reset
arrives, and the read side would then take a stale entry.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 core cycles and 4 cycles of each
running rxclk. In core_clk, the ``reset_sync`` asserts at once and releases at
the second edge after ``rst_n`` rises. Since every valid flag resets, the
lane, ``bfp`` and ``agc`` pipelines are empty after the first edge of the
reset, and the synchronizers of ``cfg_req`` and of the port resets settle
within three more edges. 16 cycles leaves a wide margin over these four. In
each rxclk domain, the write side needs one edge for its synchronous reset and
two for the capture, deframe and write pipeline (a word captured at edge ``e``
is written at ``e + 2``), 3 of the 4 cycles. At 491.52 MHz the 16 core cycles
already span 7.9 rxclk cycles, so the rxclk term binds only for a clock that
starts during the reset. Both figures stand. A pipeline whose valid flags went
without reset would instead need the reset to last its depth, up to about 24
cycles from the FIFO pop to the SRAM write, and 16 would then be too short.

``rxP_rst_n`` must stay low for at least 32 core cycles and 4 ``rxclkP``
cycles. The rxclkP part follows from the capture domain as above. In
core_clk, the port reset reaches the units 3 to 4 cycles after ``rxP_rst_n``
falls (two or three synchronizer edges and a register) and leaves them 3 to
4 cycles after the capture domain's release, which itself comes two rxclkP
edges after ``rxP_rst_n`` rises. The units therefore see the port reset for
at least as long as ``rxP_rst_n`` is low. The samples of the port that the
arbiter granted before the reset arrived are still in flight. Their last
per-stream update comes at most ``D`` cycles after the grant, where ``D`` is
about 15 to 20 cycles to the gain stage plus about 4 for the ``bfp`` staging
and the SRAM write, 24 in all. Those updates must meet the held reset, so the
length must be at least ``D + 1``. 32 cycles stands and leaves 7 cycles for
the RTL to grow. It must be raised if ``D`` exceeds 30. A window total or a
gain decision from such a sample is dropped by ``agc``, which holds the
antenna in reset meanwhile.

The core side leaves the port reset at most 4 core cycles after the capture
domain's release, and the first FIFO write after the release comes no earlier
than the third rxclkP edge after it (6.1 ns). The read side is therefore out
of reset before the first entry arrives, and none is discarded.

Minimum RF latency
------------------

A gain word lands at the window's last sample index ``iw`` plus ``RF_LAT``.
The landing must never lie in the past, at the lane or at the antenna. The
worst case from the last word of sample ``iw`` at the pins to the gain word in
the lane's gain queue is:

===================================================  ==========
step                                                 time (ns)
===================================================  ==========
capture, deframe and FIFO write (2 rxclk periods)    4.07
crossing to the FIFO output register (third edge)    3
backlog of 8 entries, one read every second cycle    16
last window sample to gain word (the limit)          20
queued behind the three other antennas               3
gain word into the lane's gain queue                 1
total                                                47.1
===================================================  ==========

47.1 ns is 23 antenna words or 5.8 frames of 8.14 ns. While the port frames
without deframing errors, no word of sample ``iw + 7`` or later has reached
the pins when the word reaches the lane. The first word of sample ``iw + 16``
reaches them 61 words (124.1 ns) after the last word of ``iw``, 77 ns after the
word is in the queue. The lane's gain stage lags the
pins by a further 7 ns of capture and crossing and 15 to 20 cycles of lane
depth. ``RF_LAT`` is therefore clamped to at least 16, which leaves the RF
control block 77 ns for its own path and keeps a wide margin at the lane. The
register's reset value of 64 leaves 468 ns. Every landing comparison is taken
modulo 2^16 over half the range, so ``RF_LAT`` must be below 2^15. From
2^15 + 1 on, a word would count as landed at once at the lane, while the RF
block applies it ``RF_LAT`` samples later. A restating word after a reset is
issued within a few cycles of the lane's first-sample report, and the reset
has emptied the FIFO, so the same bound holds for ``i0 + RF_LAT``.

Two queue entries per antenna are enough. Outside resets, word ``n + 1`` of an
antenna comes from a window pair whose ``iw`` is at or after the landing
``L(n)`` of word ``n``, so ``L(n - 1) <= L(n) - 16 <= iw - 16``. Sample
``L(n - 1)`` was popped at least 31 reads, or 60 cycles, before sample ``iw``
was loaded into the FIFO output register, and reached the gain stage at most
20 cycles after its pop. Word ``n + 1`` comes at least 16 cycles after that
load, by which time word ``n - 1`` has landed and left the queue. At most words
``n`` and ``n + 1`` are queued. A reset clears the antenna's queue, so a
restating word is alone in it.

Scan
----

Sixteen chains are stitched by location after global placement from flops
that an odb script swaps to ``SDFHx1`` after the floorplan. The flow writes a
chain table with each chain's flops in order.

Stitched before the tree exists, 4,916 of run r9's 12,136 scan links joined
flops on different leaf nets, and hold repair after the tree added 6,218
buffers (453.3 um2), nearly all on scan inputs; release 1.0 (run r11) had
5,888. The clock tree stage now orders each chain again on the built tree,
before hold repair, so that the flops of one leaf net follow each other
(``flow/scan_reorder.tcl``). Each chain keeps its flops, clock, ports and
enable; only the order changes, and the stage writes the new chain table. In
run r14 the links between leaf nets fell from 4,921 to 917, and hold repair
inserted 3,995 buffers (``RSZ-0032``). The tree stage's database holds 4,092
hold buffers of all stages (301.1 um2) against 5,985 (439.1 um2) in run r11's,
and the final database 4,833 (355.2 um2, run r15) against 6,654 (487.9 um2,
run r11). Most of the rest are links within one leaf that sat under the 16 ps
repair margin of those runs.

The hold repair margin after the tree is 12 ps (``HOLD_SLACK_MARGIN`` in
``flow/backend.mk``), on top of the hold uncertainty in the constraints.
Routing and extraction took 11 ps off the fast-corner hold slack seen at
global route, and links within one leaf start at about 12.5 ps, so the margin
covers the loss and leaves those links without buffers. Placement repairs hold
on ideal clocks, without a margin. Each stage that repairs hold writes the
buffers that its repair added, as ``hold buffers: N``, to its report:

=================  ==========================
stage              report
=================  ==========================
placement          ``3_6_hold.txt``
clock tree         ``4_cts_timing.txt``
global route       ``5_1_grt_timing.txt``
routed ECO         ``5_4_eco.txt``
=================  ==========================

A hold buffer is an instance that repair names ``hold<n>``.

=======  ==========  ====================================  ==================
chain    clock       flops                                 length (run r3c)
=======  ==========  ====================================  ==================
0 to 3   rxclk0..3   the port's capture domain             393
4 to 15  core_clk    twelve strips of equal count, W to E  880 or 881
=======  ==========  ====================================  ==================

A load of the longest chain takes 881 shift cycles, 8.81 us at 100 MHz.
No chain crosses a clock domain and every scan flop is clocked on the rising
edge, so no lockup latch is needed. ``SDFHx1`` has only an inverted output,
so data inverts at every flop, and the shift simulation takes the parity from
the chain table. ``scan_en`` drives the SE pin of every scan flop and every
clock gate, which opens every gate in shift. ``test_mode`` makes every
``reset_sync`` output follow its reset pin. Flops with an asynchronous clear
have no scan twin in the kit and stay unscanned: the FIFO pointers, their Gray
registers and synchronizers, and the ``reset_sync`` flops. Every other
``sync_cell`` flop also stays out of the chains, so that no chain ends on a
synchronizer's first stage.
