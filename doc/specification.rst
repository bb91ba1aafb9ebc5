sora-rxdfe specification
========================

sora-rxdfe is the receive digital front end of a multi-carrier handset modem.
It takes four antenna ports of two carriers each, removes DC offset and IQ
imbalance, derotates each carrier, controls the RF gain and the matching
digital gain, and sends the eight streams to the demodulator as
block-floating-point samples on one AXI4-Stream. It is one flat level,
``rxdfe``, implemented in ASAP7 at a 1.0 GHz core clock.

Ports, registers, resets and the outcome of colliding requests are given in
:doc:`interface`. The floorplan, clocking and budgets are given in
:doc:`floorplan` and :doc:`clocking`. This page gives the data flow and the
exact arithmetic. The Python reference model (``model/rxdfe_model.py``)
follows this page bit for bit.

Data flow
---------

.. code-block:: text

   rxP pins -> rx_capture -> cdc_fifo -+
                (rxclkP)               |  lane (core_clk), one per two antennas
   rxQ pins -> rx_capture -> cdc_fifo -+-> arbiter -> dc_remove -> power_detect tap
                                            -> iq_correct -> nco_derotate -> digital_gain
                                            -> bfp (16 SRAMs shared in pairs) -> stream_out -> AXI4-Stream

   power_detect windows -> agc -> gain port (rf_gain_*) and lane gain queues
   register port -> cfg_port -> freq_loop -> lane NCO frequency words

Streams are numbered ``s = 2 * antenna + carrier`` (0 to 7). With
``NUM_LANES = 2`` lane 0 serves antennas 0 and 1 and lane 1 serves antennas 2
and 3. ``NUM_LANES = 4`` gives each lane one antenna. Other values are not
supported. The sixteen SRAMs are two per stream whatever the lane count.

Rates
-----

===========================  =====================  ==========================
item                         rate                   share of capacity
===========================  =====================  ==========================
antenna port word rate       491.52 Mword/s         one word per rxclkP edge
stream sample rate           122.88 Msps            eight streams
block aggregate              983.04 Msps            throughput goal 983.0
lane input (2 lanes)         491.52 Msps            49% of one sample a cycle
AXI4-Stream beats            491.52 Mbeat/s         49% of one beat a cycle
===========================  =====================  ==========================

A 512-sample block fills in 4166.7 core cycles and is read out in 256 beats.

Capture and framing
-------------------

Each ``rxP_data`` word and ``rxP_frame`` are sampled on the rising edge of
``rxclkP`` by a capture flop next to the pin. A frame is four words in the
order I0, Q0, I1, Q1, and ``rxP_frame`` is high on I0.

The deframer keeps a word position from 0 to 3. A word with ``rxP_frame``
high is taken as position 0. Otherwise the position advances by one, modulo
4. Position 0 starts a new frame, whether it came from the frame pulse or from
the count. A deframing error is counted when ``rxP_frame`` is high on a word
whose counted position is not 0 (a slip), and when it is low on a word whose
counted position is 0 (a missed pulse).

After the port reset, words are discarded until the first word with
``rxP_frame`` high. The frame that it starts has sample index 0, and the
index increments at every later frame start, including frames cut short by a
slip. The index is 16 bits wide and wraps. It is counted in the capture domain
and cleared only by the port's own reset.

A complex sample is written to the port FIFO when its Q word is taken:
carrier 0 after Q0 (position 1), carrier 1 after Q1 (position 3), both with
the index of their frame. A sample whose I word belongs to an earlier frame
than its Q word is never formed: after a slip, the partial carrier of the cut
frame is lost, and the next written sample of that carrier has a later index.

The FIFO entry is 42 bits.

=======  =============  ==================================================
bits     field          meaning
=======  =============  ==================================================
41       ``deframe``    at least one deframing error since the last entry
40       ``carrier``    0 or 1
39:24    ``index``      frame index
23:12    ``i``          I word, signed
11:0     ``q``          Q word, signed
=======  =============  ==================================================

The capture column, the deframer and the FIFO write side keep fixed timing so
that the gain-control latency can be measured at the pins. The word sampled
by the capture flop at rxclkP edge ``e`` is taken by the deframer at edge
``e + 1`` and, if it completes a sample, written into the FIFO with the Gray
write pointer updated at edge ``e + 2``.

Port FIFO
---------

Each port has an 8-entry dual-clock FIFO with flop storage written in rxclkP
and read through a multiplexer in core_clk. The pointers are four bits, Gray
coded, and pass through two-flop synchronizers. The read side keeps the head
entry in an output register. The output register is loaded at the first core
edge at which the synchronized write pointer shows an entry and the register is
empty or being popped. In simulation an entry written at rxclkP edge ``t``
therefore reaches the output register at the third core edge after ``t``.
A FIFO that is full drops the new sample. The output register is not one of
the eight entries, and an entry is freed when it moves to the output register.
The read pointer takes two rxclkP edges to reach the write side, so a sample
whose Q word is sampled at edge ``e`` (written at ``e + 2``) sees as free only
the entries that moved before edge ``e``. With a read slot every second cycle
against one entry every 4.07 ns the FIFO never fills in operation.

Lane arbiter
------------

A lane takes at most one sample a cycle. Each of its ports is eligible when its
output register is valid, the port is not in reset, at least two cycles have
passed since the port's last grant, and either the head's carrier differs from
the carrier of the port's last grant or at least four cycles have passed since
that grant. Among eligible ports the one granted least recently wins. Two
samples of one stream therefore enter the lane at least four cycles apart,
which every per-stream loop below relies on. A tie before either port has
been granted since a core reset goes either way. A port reset leaves the
arbiter's history as it is.

Antenna admission
-----------------

After a core reset, and after the antenna's port reset, each antenna of a
lane passes through three states before its samples are used.

==============  ================================================================
state           action on a popped sample of the antenna
==============  ================================================================
wait first      discarded; its index is sent to ``agc`` as the first sample seen
wait word       discarded until ``agc`` issues the antenna's restating gain word
wait landing    discarded while its index is before the word's landing index
live            used; every later sample of the antenna is used
==============  ================================================================

"Before" and "at or after" for 16-bit indices are taken modulo 2^16: index
``i`` is at or after ``L`` when ``(i - L) mod 2^16 < 2^15``. All per-stream
processing below starts at the first live sample, which is the landing sample
of the restating word. Popped samples with the ``deframe`` bit set add one to
the port's deframing error count whatever the antenna state.

Slot strobe
-----------

``slot_strobe`` is registered at the core edge ``E`` where it is sampled
high. For every stream, the first live sample of that stream that the arbiter
grants after edge ``E`` is flagged as the strobe sample. Its index is stored in
the stream's ``STROBE_INDEX`` register. The flag opens the stream's detector
window and loads the stream's new NCO frequency. A second strobe before the
flag has been used leaves one flag. A port reset clears the flags of the
port's streams, and a strobe registered while the port is in reset flags no
sample of its streams.

DC removal
----------

Per stream, for I and Q alike, with input ``x`` (12 bits signed) and a 24-bit
signed accumulator ``acc`` that resets to 0:

.. code-block:: text

   k   = clamp(DC_SHIFT, 4, 12)
   est = acc >>> k                      (arithmetic shift, floor)
   y   = sat13(x - est)
   acc = sat24(acc + y)                 only when CTRL.dc_en is 1

``satN`` saturates to the N-bit two's complement range.

Power detector
--------------

Per stream, ``p = yI^2 + yQ^2`` (26 bits unsigned). The strobe sample opens a
window of ``W = clamp(WIN_LEN, 16, 4096)`` samples. It is the window's first
sample, and a strobe sample that arrives while a window is open restarts the
window and discards the partial sum. The window closes with its W-th sample.
Its total (38 bits unsigned) goes to ``agc`` with the antenna, the carrier and
the index of that last sample. No window is open between the close and the next
strobe sample.

IQ correction and estimation
----------------------------

Per stream, with the complex coefficient ``w = wr + j wi`` (16-bit signed
each, scaled by 2^-14, reset to 0):

.. code-block:: text

   aI = wr*yI + wi*yQ
   aQ = wi*yI - wr*yQ
   zI = sat14(yI + (aI >>> 14))
   zQ = sat14(yQ + (aQ >>> 14))

which is ``z = y + w * conj(y)``. While ``CTRL.iq_en`` is 1 the circularity
statistic of the corrected output is accumulated over blocks of
``N = 2^clamp(IQ_LOG2, 4, 10)`` samples, counted from the stream's first live
sample:

.. code-block:: text

   sr = sr + (zI^2 - zQ^2)              40-bit signed, reset 0
   si = si + 2*zI*zQ

After the block's last sample has been added, with ``m = clamp(IQ_MU, 8, 31)``:

.. code-block:: text

   wr = sat16(wr - (sr >>> m))
   wi = sat16(wi - (si >>> m))
   sr = si = 0

The new coefficient is used from the fourth sample of the stream's next block,
so the first three samples after the block's last sample still use the old one.
The update loop takes up to eight cycles, and a stream's samples arrive at
least four cycles apart, so this rule gives the same result whatever the
arrival times. While ``CTRL.iq_en`` is 0 the statistic is not accumulated, no
update happens at a block end and ``w`` holds, but the block count goes on.
A new ``IQ_LOG2`` ends the stream's blocks at the multiples of the new N,
counted from its first live sample, and the next block is then the next one of
the new N.

NCO derotation
--------------

Per stream, a 24-bit phase ``ph`` resets to 0 and the frequency word ``f``
(24 bits, two's complement) resets to 0. The phase of a sample is the value
before its own update. The sine table is the quarter wave

.. code-block:: text

   QW[k] = floor(32767 * sin(pi * k / 512) + 0.5),   k = 0 .. 256

and with ``a = ph[23:14]``, ``qd = a[9:8]``, ``k = a[7:0]``:

=======  ===============  ===============
``qd``   ``s``            ``c``
=======  ===============  ===============
0        ``QW[k]``        ``QW[256-k]``
1        ``QW[256-k]``    ``-QW[k]``
2        ``-QW[k]``       ``-QW[256-k]``
3        ``-QW[256-k]``   ``QW[k]``
=======  ===============  ===============

The sample is multiplied by ``c - j s``:

.. code-block:: text

   uI = zI*c + zQ*s
   uQ = zQ*c - zI*s
   vI = sat15((uI + 2^14) >>> 15)
   vQ = sat15((uQ + 2^14) >>> 15)
   ph = (ph + f) mod 2^24

At the strobe sample, ``f`` is first loaded with the stream's word from
``freq_loop``, so the strobe sample's own update already uses the new word.

Frequency loop
--------------

``freq_loop`` keeps, per stream, a new-report flag, the last reported error
``e`` (``ERR_REPORT``, 16 bits signed) and an integrator ``fi`` (24 bits
signed, reset 0). At each registered strobe, for every stream:

.. code-block:: text

   ep  = flag ? sext24(e) : 0
   fi  = sat24(fi + (ep >>> KI))
   f   = sat24(sat24(FREQ_OFFSET + fi) + (ep >>> KP))
   flag = 0

``KP`` and ``KI`` are ``LOOP_CFG`` fields (0 to 15). ``fi`` in the second line
is the updated value. The word ``f`` is ready three cycles after the strobe
edge and is loaded by the stream's next strobe sample. From reset until a
stream's first strobe sample its NCO word is 0. A write of ``ERR_REPORT`` sets
the flag. The register port's rules for a write that meets the strobe are given
in :doc:`interface`.

Digital gain
------------

Each antenna has an applied RF index ``r`` at the lane. Its digital gain is

.. code-block:: text

   G[r] = floor(4096 * 10^((16 - r) / 20) + 0.5)
   oI = sat16((vI * G[r] + 2^11) >>> 12)
   oQ = sat16((vQ * G[r] + 2^11) >>> 12)

which undoes one decibel of RF gain for each index step, with unity at
index 16.

=====  =====  =====  =====  =====  =====  =====  =====
r      0      1      2      3      4      5      6      7
G      25844  23034  20529  18296  16306  14533  12953  11544
r      8      9      10     11     12     13     14     15
G      10289  9170   8173   7284   6492   5786   5157   4596
r      16     17     18     19     20     21     22     23
G      4096   3651   3254   2900   2584   2303   2053   1830
r      24     25     26     27     28     29     30     31
G      1631   1453   1295   1154   1029   917    817    728
=====  =====  =====  =====  =====  =====  =====  =====

Each gain word that ``agc`` issues for the antenna is queued at the lane (two
entries an antenna) and applied by index: a sample whose index is at or after
the head word's landing index takes the word's RF index before it is scaled,
and the word leaves the queue. Both carriers of the antenna use the same
index from the landing sample on.

The second entry holds a word that is issued before the antenna's previous
word has landed, so that no word ever replaces one that the RF block may
already apply. Gain control decides a window pair only when its last index is
at or after the antenna's last landing index, and by then the previous word
has left the queue, so no legal input fills the second entry. Mutants 25 and
28 of the default draw sit in its RF index and change no output. The entry
stays in this release, and its removal is listed for the next RTL change
(:doc:`verification`, Open items).

Gain control
------------

``agc`` pairs the two carriers' window totals of each antenna. When the
second of the pair arrives, the decision is made on their sum ``P`` (39
bits), with ``iw`` the last-sample index of the window that closed second. A
total that waits for its partner is replaced by a newer total of the same
carrier. The decision pipeline serves one antenna at a time, and antennas whose
pairs complete together wait in arrival order, lower antenna first in one
cycle.

Log conversion gives ``Lg`` in units of 1/16 of a power of two:

.. code-block:: text

   P = 0:  Lg = 0
   else:   n  = floor(log2(P))               (position of the leading one)
           fr = four bits below the leading one (zeros below bit 0)
           Lg = 16*n + fr

Decision, with ``T = AGC_TARGET.target``, ``H = AGC_TARGET.hyst`` and the
antenna's current commanded index ``rc``:

.. code-block:: text

   err = Lg - T
   if CTRL.agc_en and |err| > H and iw is at or after the antenna's last landing index:
       d  = (3 * err) >>> 4                  (floor; about one index a decibel)
       rn = clamp(rc - d, 0, 31)
       if rn != rc: issue (antenna, rn, (iw + RF_LAT) mod 2^16), rc = rn

A window pair whose ``iw`` lies before the landing index of the antenna's last
word is discarded, so no word ever replaces an earlier one outside resets.
``RF_LAT`` is clamped to at least 16 (its derivation is in :doc:`clocking`).

Restating words. After a core reset ``rc`` of every antenna follows
``RF_RESET.index`` until the antenna's restating word is issued. After a core
reset or the antenna's port reset, ``agc`` waits for the lane's first-sample
report ``i0`` and then issues ``(antenna, rc, (i0 + RF_LAT) mod 2^16)``. A port reset also drops that antenna's waiting totals and
its decision in flight, and no word is issued for an antenna in reset.

Latency. From the core edge that loads the window's last sample into the FIFO
output register to the edge that registers the gain word, counting both, the
uncontended path takes 16 cycles:

==========================  ======
stage                       cycles
==========================  ======
FIFO output register        1
arbiter                     1
DC removal                  1
squares                     2
accumulate                  1
transfer to agc             1
queue                       1
carrier sum                 1
log2                        3
decision                    3
gain word register          1
total                       16
==========================  ======

Block floating point
--------------------

Per stream, the gain stage's 16-bit samples are grouped in blocks of 512,
counted from the stream's first live sample. Samples ``2k`` and ``2k+1`` of a
block form word ``k`` (I0, Q0, I1, Q1, 16 bits each, I0 in the low bits) and
are written to address ``k`` of one SRAM of the stream's pair. The block peak
is ``max(|I|, |Q|)`` over its 512 samples, with ``|-32768| = 32768``. The
exponent ``ex`` is the smallest of 0 to 4 with ``peak <= 2^(11+ex) - 1``, and
4 if none is. Each value ``v`` is sent as

.. code-block:: text

   mant = sat12(v)                              ex = 0
   mant = sat12((v + 2^(ex-1)) >>> ex)          ex > 0

A stream writes one SRAM of its pair while the other is read out. A block that
closes while the other SRAM still holds a block that has not been read out in
full is dropped: the stream's overflow count increments, its sequence number
still advances, and the next block is written over the same SRAM.

Each block carries an 8-bit sequence number that starts at 0 after a core
reset or the stream's port reset and increments at every closed block, sent
or dropped.

Output stream
-------------

A block is sent as 256 consecutive beats with no beat of another block
between them. Among blocks waiting to be sent the order is free (the RTL
takes the lanes in turn and leaves one idle cycle between blocks). The blocks of
one stream go out in sequence order.

=========  =================================================
bits       field
=========  =================================================
11:0       I mantissa of the first sample of the pair
23:12      Q mantissa of the first sample
35:24      I mantissa of the second sample
47:36      Q mantissa of the second sample
51:48      block exponent
54:52      stream number
55         first beat of the block
63:56      block sequence number
=========  =================================================

``m_axis_tlast`` is high on the 256th beat. The handshake is AXI4-Stream:
``m_axis_tvalid`` never waits for ``m_axis_tready``, and once high it stays
high with the same data until a beat is taken.

Unit interfaces
---------------

Signals are active high unless they end in ``_n``. ``core_reset`` is the
synchronous core reset from the core ``reset_sync``. ``port_reset[3:0]`` is
each ``rxP_rst_n`` taken into core_clk through a ``sync_cell`` (asserted and
released synchronously), held high while that port is in reset or the core is.

``cdc_fifo`` read side to the lane:

===================  ======  ================================================
signal               width   meaning
===================  ======  ================================================
``rd_valid``         1       output register holds an entry
``rd_data``          42      the entry, as in the FIFO entry table
``rd_pop``           1       lane takes the entry at this edge
===================  ======  ================================================

``lane`` (parameter ``LANE``, ports ``2*LANE`` and ``2*LANE+1`` with two lanes):

=========================  ========  =========  =========================================
signal                     width     direction  meaning
=========================  ========  =========  =========================================
``clk``                    1         in         core_clk
``core_reset``             1         in
``port_reset``             2         in         its ports, low index first
``fifo_valid``             2         in
``fifo_data``              2 x 42    in
``fifo_pop``               2         out
``strobe``                 1         in         registered slot strobe
``dc_en``, ``iq_en``       1         in         from ``CTRL``
``dc_shift``               4         in
``win_len``                13        in
``iq_log2``                4         in
``iq_mu``                  5         in
``freq_word``              4 x 24    in         from ``freq_loop``, its streams in order
``gain_valid``             1         in         the gain word as registered for the port
``gain_antenna``           2         in
``gain_index``             5         in
``gain_sample``            16        in
``first_valid``            1         out        first-sample report
``first_antenna``          2         out        global antenna number
``first_index``            16        out
``win_valid``              1         out        window total
``win_antenna``            2         out
``win_carrier``            1         out
``win_total``              38        out
``win_index``              16        out
``out_valid``              1         out        to ``bfp``
``out_stream``             3         out        global stream number
``out_i``, ``out_q``       16        out
``strobe_index``           4 x 17    out        valid bit 16, index 15:0
``iq_coef``                4 x 32    out        wi in 31:16, wr in 15:0
``gain_applied``           2 x 5     out        applied RF index per antenna
``deframe_count``          2 x 16    out        per port, wraps
=========================  ========  =========  =========================================

``agc`` takes every lane's ``first_*`` and ``win_*`` signals, ``port_reset``,
``agc_en``, ``target`` (10 bits), ``hyst`` (8 bits), ``rf_lat`` (16 bits, not
yet clamped) and ``rf_reset_index`` (5 bits), and drives the registered gain
port and ``gain_commanded`` (4 x 5 bits). ``freq_loop`` takes ``strobe``,
``port_reset``, ``err_valid``, ``err_stream`` (3 bits), ``err_value`` (16
bits), ``freq_offset`` (8 x 24 bits), ``kp`` and ``ki`` (4 bits each), and
drives ``freq_word`` (8 x 24 bits) and ``freq_integrator`` (8 x 24 bits).
The register port's fields reach every unit as registered outputs of
``cfg_port``.

A port reset returns the port's two streams to the state after a core reset
in every unit: DC, IQ, NCO, loop filter, detector, gain queue, antenna state,
block, sequence number and overflow count. Of the registers, only ``OVERFLOW``,
``IQ_COEF`` and ``FREQ_INT`` of its streams and the antenna's ``GAIN_APPLIED``
field return to their reset values, and the others keep theirs.
The partial block being written is dropped. Blocks that had already closed,
whether waiting or being read out, are still sent in full, so a readout is
never cut off inside a block.

The core units see ``port_reset`` one edge after the FIFO read side does,
because it is registered once before it fans out. The core side follows the
port reset as released in the port's own clock, so a port whose rxclk is
stopped stays in reset on the core side until its clock runs.

RTL freeze
----------

The RTL is frozen at the sources of commit e9148b7, which the first full
pass (run r9) took from synthesis to GDS. That pass called for no RTL
change. From the freeze on, a change to the RTL needs a reason from a
report, a review or a failing test, and the run record that follows it
names that reason. Coverage of 90% of lines and branches is part of CI.

ECO 1: settable, saturating event counters
------------------------------------------

Release 1.2 is the frozen design. Its RTL, testbench, flow and database stay
as they are, and ``make signoff`` still rebuilds them. Release 1.3 is release
1.2 with this change, made as a functional ECO on release 1.2's final
database.

In release 1.2 ``OVERFLOW[s]`` and ``DEFRAME[p]`` were read-only 16-bit
counters that wrapped and cleared only on a reset. A driver that reads them
once a slot cannot tell a wrapped count from a small one, and cannot restart
a count without a core reset. From release 1.3 each counter stops at 0xFFFF
and is loaded by a register write, with the outcomes that the interface page
gives (Interface, Event counters and Requests that meet). Resets act on the
counters as before.

The counters stay where they are (``deframe_count`` in each ``lane``,
``overflow`` in each ``bfp``), keep their register names and gain no flops.
``cfg_port`` decodes twelve write lines from ``write_access``, which is the
access strobe qualified by ``cfg_write``, and from ``cfg_addr``. A decode
from the access strobe alone would clear a counter on every read. The write
lines and ``cfg_wdata[15:0]`` reach the counters without a register, unlike
the other fields of the register port, so that a write takes effect at the
edge that performs the access. The next state of a counter is

.. code-block:: text

   base = write ? cfg_wdata[15:0] : count
   next = base + (event & (base != 0xFFFF))

taken at every edge with a write or an event. Only the next-state logic of
the 192 counter flops and the decode change. No port, pin, macro, clock gate
or clock tree sink changes.

The farthest counter (lane 0's ``bfp``) lies about 335 um from ``cfg_port``
and 435 um from the ``cfg_addr`` pins. At about 0.84 ps/um the path from the
held ``cfg_addr`` takes about 620 ps of its 1000 ps bound, and the path from
``write_access`` about 670 ps with skew and OCV, so both fit in one cycle.

Release 1.3 kept the RTL and testbench changes as patches, applied by
``make`` to copies of release 1.2's sources, with a sign-off configuration of
its own. Release 2.0 merges both patches into the sources. The ECO flow stays
at release 1.3's commit (24e238c).

Release 2.0: area and power recovery
------------------------------------

Release 2.0 is built from RTL again. Its function, ports, registers, clocks,
modes and budgets are release 1.3's, and the reference model does not change.
Only the implementation and the outline change, each at a cause measured on
release 1.3's final database (run r22):

=====================================  =============================  =========================================
cause in release 1.3                   share                          change
=====================================  =============================  =========================================
unrecoded multipliers of M+2 rows      6,313 of 17,444 um2 of cells   radix-4 Booth rows, folded squarers
no register clock gating               15.5 mW of registers, 12.7 mW  gated register groups, enable muxes
                                       of clock network on the        removed
                                       workload
constants at kept module ports         7,187 tie cells, 314 um2       constants propagated, ties shared
one flop driving lane 0's IQ weights   131 ps buffer stage            flop duplicated
hold repair margin of 16 ps            4,833 hold buffers             12 ps margin, chains on the built tree
port pins off the routing grid         ``DRT-0421``, ``DRT-0422``     pin centres on tracks
outline sized for 17,737 um2           core 54,674 um2                outline derived from the new cell area
=====================================  =============================  =========================================

The goals of the release are at most 15,350 um2 of cells at sign-off, at most
69.2 mW on the workload and at most 2,400 hold buffers, with every other
target unchanged.

Multipliers
~~~~~~~~~~~

Every product of the lanes (IQ correction, its circularity terms, the NCO
derotation and the digital gain) is formed as rows of partial products that a
carry-save tree reduces to two or three rows, which are added in the next
cycle. Release 2.0 forms the rows by radix-4 Booth recoding of the multiplier.
With the multiplier ``b`` of M bits sign-extended by one bit and
``b[-1] = 0``, digit ``i`` (i = 0 .. ceil(M/2) - 1) is

.. code-block:: text

   d[i] = b[2i-1] + b[2i] - 2*b[2i+1]        in {-2, -1, 0, 1, 2}

and its row is ``d[i] * a * 4^i``, written with an inverted sign bit and no
sign extension. The constant that this takes off every row, the ones that
complete the negative rows' two's complement, the product's ``ADDEND`` and
the negation of a negated product all go into one row. A product of M
multiplier bits then takes ceil(M/2) + 1 rows in place of M + 2. The sum of
the rows modulo 2^WIDTH equals release 1.3's for every operand value, so the
registered results are unchanged bit for bit.

The rows and the carry-save bits that enter the trees of one lane, release
1.3 against release 2.0 (the bits are rows times width):

============================================  =============  =====  ======  =========  ==========
multiplier                                    operands       width  rows    rows       bits
                                                                    (1.3)   (2.0)      (1.3, 2.0)
============================================  =============  =====  ======  =========  ==========
``iq_correct`` correction, four products      16 x 13        30     15      8          450, 240
``iq_correct`` ``u_difference``               15 x 15        28     17      9          476, 252
``iq_correct`` ``u_product``                  14 x 14        29     16      8          464, 232
``nco_derotate``, four products               16 x 14        30     16      8          480, 240
``digital_gain``, two products                16 x 15        30     17      9          510, 270
``power_detect`` squares, two                 13 squared     26     15      7          390, 182
lane total, with the two rows of ``y``                                223     115        6,520, 3,368
============================================  =============  =====  ======  =========  ==========

Counted in 3:2 compressors, the lane's trees fall from 5,908 to 2,756. Of
these, 2,542 and 1,235 are full adders once constant inputs are propagated,
which release 1.3's kept hierarchy did not do.

The power detector's squares fold their symmetric terms: of the products
``x[i]*x[j]`` and ``x[j]*x[i]`` one is kept at twice the weight, and
``x[i]*x[i]`` is ``x[i]``, which halves the partial product bits of each
square.

Constants are no longer fed through module ports. The multipliers' rows and
carry-save trees are synthesized within the unit that uses them, so synthesis
propagates each constant bit into the adders and no tie cell remains for it.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Registers that load together in groups of at least 8 flops are clocked
through the ``clock_gate`` wrapper, at most about 24 flops a gate, and lose
their hold muxes. A gate's enable is the group's whole load condition,
including the core reset, the port reset of its streams (``stream_reset``) and
register-port writes, so every reset still clears what it cleared in release
1.3. The gate's test enable is ``scan_en``, so every flop is clocked in scan
shift and the functional enable applies in capture. The groups, their gates
and the clock-tree stage's treatment of the gates are given in
:doc:`clocking` (Register clock gates).

Critical fanout
~~~~~~~~~~~~~~~

The carrier bit of each lane's granted entry (``entry[40]``) selects the
stream of the IQ weights and of the per-stream state of every unit. It is
held in two flops with equal inputs, one for the IQ weights and one for the
rest. Both carry a keep attribute, because synthesis merges equal registers,
and the netlist check of the run record shows both.
