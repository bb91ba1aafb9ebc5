Verification
============

The block is verified against a Python reference model of
:doc:`specification` by one self-checking testbench, by the project's
sign-off tool, and by a few scripts of the project's own for the targets that
the tool does not measure. The testbench is written from the specification
and :doc:`interface`, not from the RTL.

Reference model
---------------

``model/rxdfe_model.py`` follows the specification bit for bit. It takes the
antenna words of each port with their sample indices, the slot strobes, the
register writes and the reset events, and gives every output beat, every gain
word and every register value. The testbench aligns the model with the RTL by
sample index, never by cycle: each stream's output depends only on its own
input samples, and events in core time meet a stream at the sample recorded in
``STROBE_INDEX`` or at a gain word's landing index.

Testbench runs
--------------

Each run is selected by ``+test=NAME``. All twelve together must finish in
under 40 seconds (the ``registers`` run of the patched testbench takes about
a second more for its counter part). A run passes when every beat, gain word and register read
matches the model and its own checks hold. The sign-off tool accepts at most
twelve runs, so checks added after the first twelve are parts of these runs.

=================  ==========================================================================
run                checks
=================  ==========================================================================
``workload``       four ports at full rate with slot strobes, gain steps and AXI backpressure
                   within capacity. Prints ``FIGURE throughput_msps`` (at least 983.0) from
                   the samples delivered over the measured window, and gives the activity for
                   the power check.
``agc_latency``    one window pair closing alone. Prints ``FIGURE agc_latency_cycles`` (at most
                   20), counted from the edge that loads the window's last sample into the FIFO
                   output register to the edge that registers the gain word. Checks
                   ``rf_gain_sample`` against ``iw + RF_LAT``, the clamp of ``RF_LAT`` to 16,
                   the digital gain from the landing sample on, and four antennas closing
                   together. A last part takes 4096-sample windows of full-scale tones on
                   antenna 0 and leaves antenna 3 without a strobe for 4096 samples.
``backpressure``   random and single-cycle ``m_axis_tready`` patterns, and a receiver that
                   raises ``m_axis_tready`` only after ``m_axis_tvalid``. Every beat once and in
                   order. Long backpressure until a block is dropped, with ``OVERFLOW`` and the
                   sequence number checked.
``registers``      reset values, reads and writes of every register, unmapped and read-only
                   addresses, ``ERR_REPORT`` written in the strobe's cycle and twice in one slot,
                   and ``FREQ_OFFSET`` written at the strobe.
``deframe``        a frame pulse on a wrong word and a missed pulse. ``DEFRAME`` counts, index
                   continuity, the lost partial carrier, and the four-cycle stream spacing
                   after a slip.
``core_reset``     ``rst_n`` alone in mid-traffic and with a port idle before it. Sample indices
                   unchanged, restating words for every antenna, no transfer accepted during
                   the reset, and a register access in the first cycle after it. Every
                   ``OVERFLOW[s]`` is written once by a request already high while ``rst_n``
                   is low and once by one raised between the rise of ``rst_n`` and the next
                   core edge, with every port streaming and ``m_axis_tready`` high, and must
                   read back the written value. ``rst_n`` is also released 0.6 ns after a Q1
                   word of each antenna, and every restating word must name exactly the first
                   sample written after the reset.
``port_reset``     each ``rxP_rst_n`` alone in mid-traffic, with a gain step pending and with a
                   decision queued, and with the port idle before it. The other ports continue
                   unchanged, index 0 falls on the frame that the interface's edge rule gives,
                   the FIFO is emptied, and a register access in the first cycle after it.
                   Every port is also released just before an I0 word, which is sampled at the
                   first edge and so must not start index 0. Every NCO turns from the first
                   strobe, and port 1 is reset once more after 100 ns without a sample.
``min_reset``      each reset at exactly its minimum length, alone and together in every order
                   and overlap, from random start states, and in each cycle of a FIFO transfer
                   between clocks. Outputs match the model afterwards.
``stopped_clock``  each rxclk stopped for 30 ns right after a FIFO write, at eight writes nine
                   apart so that every phase of the write pointer is met, and one rxclk stopped
                   through and after the core reset, then started. No stale entry is delivered
                   and the other ports run on.
``iq_phase``       rxclk phase offsets and FIFO backlog varied across IQ estimation block
                   ends. Outputs are bit-exact with the model.
``restate``        restating words after core and port resets land at ``i0 + RF_LAT`` and
                   samples before the landing are discarded. A window pair ending before the
                   previous landing is discarded, and two words of one antenna are queued at
                   the lane.
``boundaries``     antenna words from ``tests/cases/boundaries`` (written by its
                   ``make_vectors.py`` from the Python model) with DC removal off. The window
                   pair totals of antennas 0 and 3 are the first total of a log2 step and those
                   of antennas 1 and 2 the last total of the step five above, with a hysteresis
                   of 0, so a total one lower or one higher issues a gain word. Strobes on edges
                   where both ports of a lane contend and while the FIFOs drain after a core
                   clock stall, with every ``STROBE_INDEX`` compared with a cycle model of the
                   FIFO output registers and the arbiter. ``FREQ_OFFSET`` at -2^23 with a
                   negative integrator, so that the offset sum saturates at every strobe, and
                   the loop words compared with the Python model. A core clock stall of
                   46.074 ns fills every port FIFO while no window is open. The sample whose
                   Q word is sampled at rxclkP edge ``e`` is dropped when eight entries are
                   stored at its write (edge ``e + 2``), where an entry counts as read once it
                   was loaded into the output register before edge ``e``. At this stall a read
                   pointer that crossed one edge earlier or later drops other samples. A
                   second set of words, with ``AGC_TARGET`` at 144 and a hysteresis of 10, puts
                   the pair totals of antennas 0 and 3 on the first total of 134 (352, leading
                   one at bit 8) and those of antennas 1 and 2 on the last total of 154 (863,
                   bit 9), so a total one lower or one higher issues a gain word. A last part
                   restarts the block with ``RF_RESET`` at 0 and gain control off, so that
                   every antenna keeps the digital gain of index 0 (25844), and with IQ
                   estimation over 16 samples at ``IQ_MU`` 8. In words that the bench makes,
                   each carrier has one I-only sample of 2047 and one of -2048 in every 32,
                   among Q-only samples of magnitude 2047. The 15 Q-only samples of every IQ
                   block outweigh the I-only one even when it is tripled (15 x 2047^2 >
                   6144^2), so ``wr`` goes to its positive rail in the first block and stays
                   there, ``wi`` stays 0, and IQ correction triples the I-only samples (6140
                   and -6144). The I output of the digital gain saturates both ways on every
                   stream, and every block takes exponent 4, the only exponent whose
                   mantissas keep the sign bit of the gain stage's values. A final part at
                   RF index 0 takes derotated Q values of antennas 2 and 3 past 8192 in
                   magnitude.
=================  ==========================================================================

Event counter checks (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event counter checks are the second part of the ``registers`` run. Release
1.3 kept them as a testbench patch, and from release 2.0 they are part of
``tb/``. They
check the twelve event counters of release 1.3 against :doc:`interface` (Event
counters, Requests that meet and Resets). Once the release 1.2 register checks
have finished, the core and every port are put in reset and every rxclk is
restarted at exactly twice the core period, so that a trial that is started at
the same point of a frame or a block meets the same clock phase each time and
the edge at which an event reaches its counter does not move between trials.
The run ends after about 83 us of simulated time, and its watchdog is set to
140 us. Each access of a sweep is placed on a chosen core edge (the request
rises a quarter cycle before an edge, and the edge that raises ``cfg_ack`` is
compared with the plan). Events are made at the pins only: a missed frame
pulse gives one deframing error, and ``m_axis_tready`` held low makes every
block that closes while another waits a dropped block. The checks do not look
inside the design, so they run unchanged on the netlists.

=========================================  ==================================================================
case                                       judgement
=========================================  ==================================================================
write, read back and clear                 each counter written with its own random value (bits 31:16 set
                                           as well) reads ``cfg_wdata[15:0]`` in the next access and again
                                           after all twelve are written. 0xFFFF reads 0xFFFF, and 0 reads 0.
                                           No event occurs in this part, so every value is exact.
reads accumulate                           ``DEFRAME[2]`` cleared, three missed pulses, read (3), two more,
                                           read again (5). ``OVERFLOW[3]`` cleared under backpressure and read
                                           after one and after two dropped blocks, whose number is taken from
                                           the reference's block closes, with every access at least 300 ns
                                           from a close. Were a read to clear the counter, the second
                                           reads would give 2 and 1.
read at the event                          a read of ``DEFRAME[p]`` (ports 0 and 3) is swept one edge at a
                                           time across one deframing error, and a read of ``OVERFLOW[s]``
                                           (streams 0 and 5) across one dropped block, coarsely and then by
                                           halving. Each read gives the preset value or one more, the change
                                           happens once, and a read well after the event gives exactly one
                                           more. The sweep must contain the change. Its edge is called the
                                           step below.
write at the event                         writes at the edges around the step (four for ``DEFRAME``, three
                                           for ``OVERFLOW``). A read at the event's own edge may return either
                                           count, so the event reaches the counter at the edge before the step
                                           or at the step itself, and the writes cover both. A write before the
                                           step must count the event (written 0 reads 1, 0xFFFF reads 0xFFFF,
                                           0xFFFE over a count of 0xFFFF reads 0xFFFF), a write after the step
                                           must not, and a write at the step may do either. Any other value
                                           fails, such as a lost event, a double count or a wrapped count.
saturation by events                       ``OVERFLOW`` of the six streams that do not sweep preset to 0xFFFE,
                                           read 0xFFFF after two dropped blocks and again after four.
                                           ``DEFRAME[p]`` and ``OVERFLOW`` of streams 0 and 5 reach 0xFFFF from
                                           0xFFFE, or from a write of 0xFFFE at the event, in the sweeps, and
                                           the two streams read 0xFFFF after one more dropped block.
core reset                                 every counter written, then cleared by the core reset. In the first
                                           cycle after three core resets: a read of ``OVERFLOW[0]`` (0), and a
                                           write of ``DEFRAME[3]`` and of ``OVERFLOW[4]``, each read back.
port reset                                 ``OVERFLOW[2p]`` of ports 1 to 3 reads 0 during the port reset, and
                                           writes to both streams of the port leave 0. ``DEFRAME[p]`` keeps its
                                           value and loads a write during the reset. In the first cycle after
                                           the release: a read of ``OVERFLOW`` (0), a write of ``DEFRAME``
                                           (read back), and a write of ``OVERFLOW``, which may give 0 or the
                                           written value because the core side leaves the port reset a few
                                           edges after the pin. A write 40 cycles later must load.
end of run                                 every counter compared with the testbench's model: the last written
                                           value plus the events after it, stopping at 0xFFFF. An event timed at
                                           the pins within 40 ns (``DEFRAME``) or 120 ns (``OVERFLOW``) before a
                                           writing edge may fall on either side of it.
=========================================  ==================================================================

The other runs read the counters through the same model, and with no
counter write it reduces to the release 1.2 expectation, saturating instead
of wrapping. In the first part of ``registers`` every port is in reset while
every address is written, so ``OVERFLOW`` reads 0 afterwards and ``DEFRAME``
reads the written value.

A lost event at the writing edge is caught only when a read at the event's
own edge returns the old count, as the registered read of ``cfg_port`` does.
Were it to return the new count, a design that lost the event would look like
one whose event arrives an edge later.

Parts added in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Five parts were added to the runs for the reachable mutant survivors of
release 2.0 and for case A2 of the design review. Each was seen to fail on
its mutant or on the bad enable, as given under Surviving mutants, release
2.0.

.. list-table::
   :header-rows: 1
   :widths: 16 14 54 16

   * - part
     - run
     - stimulus and judgement
     - catches
   * - exact first sample
     - ``core_reset``, and every run with a core reset
     - The write side of each port FIFO leaves the core reset at the second
       rxclkP edge after ``rst_n`` rises, and a sample is written two edges
       after its Q word is sampled. The first sample seen after a core reset
       is therefore the first whose Q word is sampled after the release, and
       the restating word must name exactly that sample (either of two when
       an rxclkP edge lies within 0.5 ps of the release). The earlier rule,
       one of the first four samples, is still checked. ``core_reset`` also
       releases ``rst_n`` 0.6 ns after a Q1 word of each antenna, where a
       write side released one edge early would take that carrier 1 sample
       first. The rule follows from the two-flop ``reset_sync`` that
       releases each FIFO write side (:doc:`clocking`, Resets), and it holds
       in zero-delay simulation, where the release meets no metastability.
     - default draw, mutant 30
   * - full-scale windows
     - ``agc_latency``
     - Port 0 is reset and restarted with gain control alone, ``WIN_LEN``
       4096 and a target of 535 with the band of 16. Complex tones of
       amplitude 2000 give each window total about 1.64e10, whose leading one
       is bit 33, and the pair (``Lg`` about 558) issues a word four indices
       down. The same totals without bit 33 give about 540, inside the band. The
       part checks that the reference expects exactly one word.
     - default draw, mutant 16
   * - strobe-free stream 7
     - ``agc_latency``
     - Port 3 is held in reset through the strobe of the part above and
       released after it, and stream 7 runs past 4096 samples with no strobe.
       ``WIN_LEN`` then goes to 256 and the target to 456, and strobes are
       repeated until ``STROBE_INDEX`` of streams 6 and 7 are equal, so that
       carrier 0 closes first. Tones of 900 put the pair of antenna 3 at
       ``Lg`` 456, inside the band. A window of stream 7 opened without a
       strobe closes at its 4096th sample, and its total, 16 times a
       256-sample one, then completes the pair and issues a word.
     - ``--seed 2`` draw, mutant 104
   * - derotated extremes
     - ``boundaries``
     - After the part at RF index 0, ports 2 and 3 restart with words of
       2047 or -2047, ``I = Q`` in every sample but one in 16 of each
       carrier, where ``Q = -I``. With IQ estimation over 16 samples at
       ``IQ_MU`` 8, ``wi`` reaches its negative rail in the first block and
       stays there while ``wr`` stays 0, so a ``Q = -I`` sample leaves IQ
       correction as 6141 - 6141j or its negative. An NCO word of 2^16 turns
       the phase 22.5 degrees from one such sample to the next, so every
       stream meets 45 and 225 degrees within 11.25 degrees, where the
       derotated Q value exceeds 8192 in magnitude (about 8500 to 8684) and
       the correct output saturates. The part checks that every stream of
       antennas 2 and 3 sends a block that holds such a value.
     - ``--seed 2`` draw, mutant 29
   * - idle port reset
     - ``port_reset``
     - ``FREQ_OFFSET`` of every stream is written with a random word of
       magnitude 2^20 or more, so every NCO turns from the first strobe. At
       the end rxclk1 stops for 100 ns, so that no sample of streams 2 and 3
       is in flight, port 1 is reset alone for 45 ns and released, and its
       next blocks are compared with the model. The part checks that the
       reference phase of both streams is away from angle 0 before the
       reset.
     - case A2 of the design review: ``stream_reset`` taken out of the enable
       of the NCO phase gate

The parts add 52 us of simulated time, 42 us of it in ``agc_latency``. The
runs that hold them were timed in run r29, in the tool's bench check with
four jobs (simulated time as Verilator prints it, to 1 us). Wall times move by
about 10% with the load on the machine.

===============  ===============  =============
run              simulated (us)   wall (s)
===============  ===============  =============
``agc_latency``  54               1.33
``boundaries``   34               1.27
``core_reset``   25               1.14
``port_reset``   24               0.96
all twelve       390              14.9
===============  ===============  =============

Sign-off
--------

The installed ``signoff`` command is the project's sign-off tool. It is
configured for the block in ``signoff/rxdfe.toml``, which includes the locked
limits, and judges:

=============  ===============================================================================
group          what it judges for this block
=============  ===============================================================================
function       every testbench run on the RTL, on the synthesized and on the final netlist from
               random starts, line and branch coverage, and mutants
logic          equivalence of the final netlist with the synthesized one and with the RTL, the
               netlist's structure, and a listed scheme for every clock-domain crossing
timing         setup, hold, recovery, removal and gating in func and shift at SS and FF with
               extracted parasitics and 5% derates, port budgets, clock skew at port
               registers, slew, capacitance and fanout, and every timing exception's reason
layout         placement, macros, power grid connection, routing, antennas, power on the
               workload run, and static drop with the bump pads as sources
decks          DRC and LVS on the GDS
project        the locked limits, the goals (``bench_throughput_msps``,
               ``bench_agc_latency_cycles``), and the run record
=============  ===============================================================================

CI runs ``signoff run signoff/rxdfe.toml --only lock,design,bench`` on every
landing, with mutants once the testbench passes and coverage from RTL freeze.
It also runs ``signoff run --early`` on the placed database and takes the flow
through global placement, failing on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply. ``make
signoff`` rebuilds the block from a clean checkout to GDS and runs the whole
command and the scripts below.

Surviving mutants
~~~~~~~~~~~~~~~~~

Figures of this section come from runs of signoff 1.6d. Two ran on the sources
of commit 4daa82e: ``signoff run signoff/rxdfe.toml --only mutants -j 2`` (run
folder ``m1``, 428 s) and the same command with ``--seed 2`` (run folder
``m2``, 386 s). In the default draw the bench catches 29 of 30 mutants over all
modules and 20 of 20 in control logic; one more is proved equivalent by the
tool (a carry-save ``majority`` bit in ``iq_correct``). In the ``--seed 2`` draw
it catches 28 of 30 and 20 of 20; the tool proves one equivalent (a carry-save
bit in ``nco_derotate``) and sets one of each set aside as idle SRAM enables.
A third draw ran on the testbench of commit c70a2c6 with ``--seed 3 -j 3`` (run folder
``sat_m3``, 200 s). There the bench catches 30 of 30 and 20 of 20, and the tool
sets one aside (a clock gate's test pin, which only scan mode raises). The
default and ``--seed 2`` draws, run again on this testbench with ``-j 3`` (run
folders ``sat_m1``, 227 s, and ``sat_m2``, 252 s), give the same counts
and survivors as above. Three mutants survive: one of the default draw, two of
the second and none of the third. No input within the rules of :doc:`interface`
reaches any of them, as shown below. The tool's own proofs do not finish on the
flat design. They would also range over every input sequence, while the proofs
of mutants 6 and 23 below rely on the minimum reset lengths of the interface.

Earlier survivors and the runs that catch them
""""""""""""""""""""""""""""""""""""""""""""""

The first bench that met the bars (commit 32caf5a) left six survivors of the
default draw: mutant 6 (shown below to be unreachable) and mutants 8, 16, 103,
104 and 106. The next one (commit ff5bf8b) caught 103 and left the FIFO pointer
mutant 5. Both benches were run again on the same RTL for these figures (run
folders ``old0_m1``, 710 s, and ``old_m1``, 479 s). The ``--seed 2`` draw left
mutants 4, 7 and 12 (run folder ``tb_mutants_seed2``) until the FIFO overflow
model, the gain-control band edges and the port release before an I0 word were
added. The ``--seed 3`` draw on the testbench of commit 9fc146e (run folder
``m3``, 248 s, with ``-j 4``) left mutants 3 and 6. Mutant 3 shows only when an
I value of lane 1 overflows upwards in the digital gain. Mutant 6 sets the sign
bit of the second Q value of every word read from streams 2 and 3 (and inverts
it for one of their SRAMs), and a mantissa keeps that bit only at exponent 4,
which needs a gain-stage value of magnitude 2^14 or more. The runs of that
testbench lower the RF index only for tones of at most 1900, and even the gain
of index 0 (25844 / 4096 = 6.31) keeps such tones well below 2^14. The last
part of ``boundaries``, at RF index 0 with IQ correction tripling single
samples, reaches both. Each of them is caught now. The last column lists every
run that fails on the mutant alone, repeated from the benches of run folders
``m1``, ``m2`` and ``sat_m3`` with ``+signoff_mutant=NUMBER``; every other run
passes on it, and every run passes with no mutant on.

=====  =========  =========================================================  ==========================
draw   mutant     change                                                     caught by
=====  =========  =========================================================  ==========================
1      8          bit 9 of a ``majority`` AND stuck at 0 in level 5 of the   ``boundaries``
                  carry-save tree of the detector squares (lane 0)
1      16         bit 0 of the constant -2^23 inverted in the negative       ``boundaries``
                  saturation of ``freq_loop``'s offset sum
1      103        the valid and stream match held at 1 where a strobe        ``restate``, ``boundaries``
                  sample loads a detector accumulator (lane 0)
1      104        the arbiter's ``last_port`` stuck at 1 (lane 1)            ``boundaries``
1      106        the carrier of the last grant loaded as 0 (lane 0)         ``boundaries``
1      5          bit 0 of the Gray write pointer of the port 2 FIFO stuck   ``stopped_clock``,
                  at 0                                                       ``boundaries``
2      4          bit 2 of the constant in ``leading = 6'(b)`` inverted in   ``boundaries``
                  the log2 of ``agc``
2      7          the first stage of port 3's ``reset_sync`` never reset     ``port_reset``
2      12         ``full`` of the port 1 FIFO stuck at 0                     ``boundaries``
3      3          ``value > 18'sd32767`` in ``saturate16`` stuck at 0 for    ``boundaries``
                  the I output of lane 1's digital gain, so that a
                  positive overflow wraps
3      6          bit 63 of the read term of stream 3's second SRAM          ``boundaries``
                  inverted in the channel data of lane 0's block readout
=====  =========  =========================================================  ==========================

Draw 1 is the default draw, draw 2 the ``--seed 2`` draw and draw 3 the
``--seed 3`` draw. Mutants 103, 104 and 106 are the control mutants of draw 1;
the rest are in the draw over all modules.

DC accumulator negative saturation (default draw, mutant 6)
"""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

The mutant holds the test ``value < -25'sd8388608`` of ``saturate24`` in
``dc_remove`` at 0 for the Q accumulators of lane 0, so that a sum below -2^23
would wrap instead of saturating. No sum that is written is below -2^23.

The arithmetic. :doc:`specification` (DC removal) gives a 12-bit signed input
``x`` (-2048 to 2047), ``k = clamp(DC_SHIFT, 4, 12)``, ``est = acc >>> k``,
``y = sat13(x - est)`` (-4096 to 4095) and a 24-bit ``acc`` (-2^23 to
2^23 - 1). The RTL forms ``est`` as ``(acc >>> 4) >>> (k - 4)``, which is the
same floor. For a sum ``acc + y`` formed from the same ``acc`` that gave
``est``:

- If ``est <= -2048``, then ``x - est >= -2048 + 2048 = 0``, so ``y >= 0`` and
  ``acc + y >= acc >= -2^23``.
- If ``est >= -2047``, then ``acc >= -2047 * 2^k`` because the shift is a floor,
  and with ``k <= 12`` this is at least ``-2047 * 4096 = -2^23 + 4096``. With
  ``y >= -4096`` the sum is at least ``-2^23``.

So the sum is never below -2^23 (it equals -2^23 only at ``k = 12`` with ``acc``
already at -2^23), and the mutated test, which needs a sum of at most
``-2^23 - 1``, is never true. Evaluating ``acc + sat13(-2048 - (acc >>> k))``
for every 24-bit ``acc`` and every ``k`` from 4 to 12 (with ``x = -2048``, the
least sum) gives the same minimum,
-2^23, at ``k = 12``. The mirrored bound keeps the positive test false as well.

The same accumulator value. A sample B of stream ``s`` granted in cycle ``c``
takes ``est`` from ``acc[s]`` as read in cycle ``c``, reads ``acc[s]`` again for
the sum in cycle ``c + 2`` and writes the sum at the edge that ends cycle
``c + 3``, and only when it is live (``stage_valid[2]``), ``CTRL.dc_en`` is 1 and
the port reset is low. Between the two reads ``acc[s]`` can change only at the
edges that end cycles ``c`` and ``c + 1``:

- by the port reset, which clears it. A grant needs the port reset low, so this
  is the edge that ends ``c + 1``, and the sum then reads 0 and is at least
  -4096.
- by the write of an earlier sample A of the same stream, granted in cycle
  ``c - 3`` or ``c - 2``. Without a port reset two grants of one stream are at
  least four cycles apart (:doc:`specification`, Lane arbiter: a port is granted
  at most every second cycle, and the same carrier twice in a row only when four
  cycles have passed). The arbiter's count restarts only on a port reset, which
  would have to be high in a cycle after A's grant and low again in cycle
  ``c``, that is for at most two cycles. The core side of a port reset is high
  for at least 16 consecutive core edges: it is the register of the synchronized
  ``rxP_rst_n``, low for at least 32 core cycles, or of ``core_reset``, high for
  at least the 16 core cycles of ``rst_n`` (:doc:`interface`, Resets).

Every written sum is therefore either ``acc + y`` with the ``acc`` that gave
``est``, or ``0 + y``, and both are at least -2^23 under the legal resets.

Held Q estimate bit (``--seed 2`` draw, mutant 15)
""""""""""""""""""""""""""""""""""""""""""""""""""

The mutant inverts bit 14 of the registered Q estimate in lane 0's
``dc_remove`` at every edge without a grant. The estimate register is loaded at
every grant and feeds only ``y``, so the mutant changes ``y`` only at an edge
that follows a cycle without a grant. With a sample granted in cycle ``c`` the
estimate is loaded at the end of ``c`` through the grant path and ``y`` is
registered at the end of ``c + 1``, from that estimate. Every register that
takes ``y`` or a value formed from it is either a pipeline register loaded in
every cycle, which feeds nothing but the next stage, or state enabled by the
flag of the same sample, and each flag comes from ``live``, which needs
``entry_valid`` and so a grant one cycle before:

- the DC sum (cycle ``c + 2``) is written at the end of ``c + 3`` under
  ``stage_valid[2]``;
- the detector squares give ``power`` in cycle ``c + 4``, whose total is written
  under ``stage_valid[3]`` in that cycle, and ``agc`` takes a window total only
  with ``win_valid``;
- ``z`` (cycle ``c + 4``) reaches the IQ statistic in cycle ``c + 8`` under
  ``total_valid``, which is ``stage_valid[6]`` a cycle later;
- ``v`` (cycle ``c + 6``) becomes ``out_i`` and ``out_q`` in cycle ``c + 9``,
  under ``out_valid``, and ``bfp`` stores a sample only with ``in_valid``. The
  AXI data are read from the block memories and the beat entries, which only
  valid samples load.

So every value of ``y`` that enters state was formed from an estimate loaded by
a grant, which the mutant does not touch, and no output differs in any cycle.

Core reset of lane 1's live flags (``--seed 2`` draw, mutant 23)
""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

The mutant holds the core reset of the six live flags of lane 1
(``stage_valid`` in ``lane``) at 0. The flags are a shift register fed by
``live``, which needs the entry register's valid flag, and the core reset
clears that flag at the first core edge after ``rst_n`` falls. From then on the
flags shift in zeros, so they are clear after the seventh edge, and only the
values read at the second to the seventh edge of the reset differ from the
correct design. At those edges every state that they enable is held by a reset
with priority. The port reset of every antenna is registered high at the first
core edge of the core reset and so acts from the second; it holds the
per-stream state of DC removal, the detector, IQ correction and the NCO, the
gain queue's valid flags and applied index, and antenna admission. The core
reset holds the valid flags of the window total, the IQ statistic and update,
and the gain stage. The only registers without a reset that the flags can load
are the head word of a gain queue (RF index and landing sample); after the
reset the head is invalid, no gain word is issued while the core is in reset,
and the head is loaded again by the next gain word before it is read. Because
``rst_n`` must stay low for at least 16 core cycles (:doc:`interface`, Resets),
the core reset outlasts the seven edges and no output can differ. Only a core
reset that ends before the flags have cleared would let samples in flight reach
the state after it.

Surviving mutants, release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 changes the arithmetic (radix-4 Booth rows, folded squares, the
multiplier hierarchy flattened into its units) and loads 7,552 flops through
397 register clock gates. The first draws ran with signoff 1.6d on the RTL of
commit 28c0e62 and release 1.3's testbench:

=============  ==========================================================  ======  ===============  ================
draw           command                                                     time    all modules      control logic
=============  ==========================================================  ======  ===============  ================
default        ``signoff run signoff/rxdfe.toml --only coverage,mutants    382 s   25 of 30, fails  20 of 20
               -j 3``
``--seed 2``   ``signoff run signoff/rxdfe.toml --only mutants --seed 2``  402 s   28 of 30         19 of 20
``--seed 3``   ``signoff run signoff/rxdfe.toml --only mutants --seed 3    237 s   28 of 30         20 of 20
               -j 3``
=============  ==========================================================  ======  ===============  ================

The bar is 26 of 30 over all modules, so the default draw fails with five
survivors. The tool proved one more mutant of that draw equivalent (a Booth
digit term in lane 0's ``iq_correct``). In the ``--seed 2`` draw it proved four
mutants over all modules and one in control logic equivalent, and set one of
each set aside as idle SRAM enables. Coverage passes, and its only unreached
branches are the tail selection of the gain queue (``advance ? tail_index[p] :
gain_index`` and the same for the landing) and the test-mode select of
``reset_sync``.

Run r29 ran the three draws with ``-j 4`` on the RTL and testbench of commit
5b57005, which holds the five parts above, each draw in a run folder of its
own (``r29_default``, ``r29_seed2`` and ``r29_seed3``). The default draw ran
as ``signoff run signoff/rxdfe.toml --only bench,coverage,mutants -j 4``, the
others as ``--only mutants`` with ``--seed 2`` or ``--seed 3``. The time is
that of the mutant check.

============  ===================  ======  ===========
draw          caught               time    survivors
============  ===================  ======  ===========
default       27 of 30, 20 of 20   278 s   9, 26, 29
``--seed 2``  29 of 30, 20 of 20   280 s   24
``--seed 3``  28 of 30, 20 of 20   228 s   4, 16
============  ===================  ======  ===========

Every draw meets the bars of 26 of 30 and 14 of 20, and nothing stands in the
pending list. The tool proved one more mutant of the default draw equivalent
(a Booth digit term in lane 0's ``iq_correct``). In the ``--seed 2`` draw it
proved four mutants over all modules and one in control logic equivalent, and
set one of each set aside as idle SRAM enables. The whole default run took
279 s, with the bench check (93 s) and coverage (100 s) running beside the
mutant check. Its bench and coverage pass, with the goals at 983.03 Msps and
16 cycles and coverage at 1061 of 1061 lines and 578 of 581 branches. The
three branches left are the two of the gain queue's tail selection and the
test-mode select of ``reset_sync``.

Ten mutants of the three draws are answered in this section. Six of them
survive and change no output under the rules of :doc:`interface`, and the
parts above catch the other four. The last column gives the run that the tool
recorded as catching the mutant.

=====  ======  ==============================================================  ===========  =================================
draw   mutant  change                                                          verdict      argument or catching run
=====  ======  ==============================================================  ===========  =================================
1      9       ``value < -25'sd8388608`` of ``saturate24`` stuck at 0 for the  unreachable  as mutant 6 of the default draw
               Q accumulators of lane 0's ``dc_remove``                                     above
1      16      bit 33 of lane 0's window total stuck at 0 in the transfer      caught       ``agc_latency``, full-scale
               register of ``agc``                                                          windows
1      26      bit 3 of the tail RF index of antenna 3's gain queue stuck at   unreachable  the second queue entry is never
               1                                                                            used
1      29      bit 3 of the tail RF index of antenna 0's gain queue stuck at   unreachable  as mutant 26
               0
1      30      first stage of antenna 3's ``rst_n`` synchronizer in rxclk3     caught       ``min_reset``, exact first
               held at 1                                                                    sample
2      24      core reset of lane 1's live flags held off                      unreachable  as mutant 23 of the ``--seed 2``
                                                                                            draw above
2      29      bit 14 of the gain stuck at 0 in Booth digit 7 of the Q         caught       ``boundaries``, derotated
               product of lane 1's digital gain                                             extremes
2      104     the strobe term of the window gate enable of lane 1's stream 3  caught       ``agc_latency``, strobe-free
               held at 1                                                                    stream 7
3      4       bit 1 of the loaded value of an IQ block count of lane 0        unreachable  even counts are never decoded
               inverted
3      16      ``core_clk`` inverted at the clock pin of the gate of lane 1's  unreachable  the register is not read in the
               stream 3 frequency register in ``nco_derotate``                              cycle of its write
=====  ======  ==============================================================  ===========  =================================

Draw 1 is the default draw, draw 2 the ``--seed 2`` draw and draw 3 the
``--seed 3`` draw. Mutant 104 is a control mutant, and the rest are in the
draw over all modules.

Unreachable survivors
"""""""""""""""""""""

Mutant 9 of the default draw is the same change as mutant 6 of release 1.2's
default draw. The estimate register is now clocked through a gate enabled by
``|grant`` and each accumulator through a gate enabled by its stream reset or
its write, with the stream reset first in the data, which is what the former
``if`` branches did. The grant, read and write cycles and so the whole argument
of that section hold unchanged.

Mutant 24 of the ``--seed 2`` draw is the same change as mutant 23 of release
1.2's ``--seed 2`` draw (Yosys names the core reset by a net of the FIFO read
side). Every gated register that the live flags enable has its stream reset in
the gate enable and first in its data: the DC accumulators, the detector
window, the IQ block count, coefficient and statistic, and the NCO phase and
frequency. The gain queue's valid flags and applied index are ungated and reset
as before. The argument of that section holds unchanged.

Second entry of the gain queue (default draw, mutants 26 and 29)
""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

The tail word of an antenna's gain queue reaches the head only when a sample
lands while ``tail_valid`` is set, and ``tail_valid`` is set only by a push
while the head is valid and not popped in the same cycle. No legal input makes
that happen, so the tail RF index and landing are never read.

- A restating word follows a core reset or the antenna's port reset, which
  clears both valid flags. Between that reset and the word no other word is
  pushed: decision words need a window pair of the antenna, a window needs live
  samples, and no sample is live before the restating word has been pushed.
  The reset clears the waiting totals at its first edge, and a total that
  arrives later in the reset is not held, so only a pair that completes in the
  first cycle of the reset can still be decided. It reaches the gain word
  register within 11 cycles (at most three in the queue of ``agc`` and eight
  decision stages) and is dropped, since the core side of a port reset is high
  for at least 16 core cycles. A core reset also clears the decision stages.
- A decision word ``n + 1`` needs the index ``iw`` of its window pair at or
  after the landing index ``L`` of word ``n``, the last issued. ``agc`` and the
  lane compare indices in the same way, modulo 2^16. The pair of word ``n + 1``
  needs a new window of the carrier that closed the pair of word ``n``, which
  closes at least 16 samples of that stream, and so at least 64 cycles, after
  it. Word ``n`` was pushed at most 12 cycles after that pair completed, so it
  is in the queue when the sample ``iw`` reaches the gain stage. That sample
  is at or after ``L`` and pops word ``n`` if no earlier sample has, several
  cycles before word ``n + 1`` is pushed.

A push therefore always finds the head empty or popped in the same cycle, and
``tail_valid`` stays 0. The coverage run agrees: the tail selection is the one
branch of ``digital_gain`` that no run reaches. The same holds for release 1.3,
whose queue had the same two entries and conditions, and where the mutants were
not drawn. The second entry costs 84 flops and four clock gates.

IQ block count (``--seed 3`` draw, mutant 4)
""""""""""""""""""""""""""""""""""""""""""""

The mutant inverts bit 1 of every value loaded into one stream's 10-bit sample
count in lane 0's ``iq_correct``, the reset value included. After ``n`` loads
the count holds ``n`` when ``n`` is odd and ``n`` with bit 1 inverted when
``n`` is even, so every even count stays even. The count is read only through
``position = count & block_mask``, which is compared with 3 (the sample that
takes a new coefficient) and with ``block_mask`` (the block end). Both values
are odd because the mask has at least four bits (``IQ_LOG2`` is clamped to 4
to 10). Both comparisons therefore give the same result in every cycle, for any
change of ``IQ_LOG2`` and across the wrap at 1024.

Inverted clock of an NCO frequency gate (``--seed 3`` draw, mutant 16)
""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

With ``core_clk`` inverted at its clock pin, the gate of stream 7's frequency
register samples the enable in the first half of the cycle and clocks the
register at the falling edge, so the register takes the same value half a
cycle early. It is written by the strobe sample at the update stage and read
one stage earlier, into ``frequency_read``, for the next sample there. Two
samples of a stream are at least four cycles apart, so in the cycle of such a
write the read stage holds another stream or no sample, and a read without a
sample feeds no update. Under a stream reset the register is written with 0,
and a read in the first cycle of the reset feeds an update that the stream
reset also writes as 0. The value is therefore never used in the half cycle
that the mutant moves.

Runs for the reachable survivors
""""""""""""""""""""""""""""""""

The parts that catch these mutants are given in Parts added in release 2.0.
The runs that fail on each mutant alone were found by repeating all twelve
runs of the mutant benches of run r29 (run folders ``r29_default`` and
``r29_seed2``) with ``+signoff_mutant=NUMBER``. Every other run passes on it,
and every run passes with no mutant on.

- Mutant 16 (default draw). No run of release 1.3's testbench gave a window
  total of 2^33 or more on lane 0. The full-scale part of ``agc_latency``
  gives about 1.64e10 on both carriers of antenna 0. The mutant clears bit 33
  of both totals, its pair reads an ``Lg`` of about 540 inside the band, and
  the word that the reference expects is never issued. Only ``agc_latency``
  fails. Release 1.3's transfer register is the same.
- Mutant 30 (default draw). Release 1.3's testbench accepted any of the first
  four samples after the release as the first sample seen. The mutant
  releases FIFO 3's write side at the first rxclk3 edge after ``rst_n`` rises
  instead of the second, so the sample whose Q word was sampled at the last
  edge before the release is written as well and is seen first. When that is
  a carrier 1 sample, the restating word names an index one lower than the
  first sample written by the correct design, which the exact rule rejects.
  ``core_reset`` releases ``rst_n`` at that phase for every antenna, and
  ``registers`` and ``min_reset`` fail as well, since some of their core
  resets meet it. Release 1.3's synchronizer and FIFO reset are the same.
- Mutant 29 (``--seed 2`` draw). Booth digit 7 of the 15-bit multiplier
  ``v`` is nonzero only for ``v`` of 8192 and above or below -8192, and bit
  14 of the gain is set only for RF indices 0 to 3. In the derotated extremes
  of ``boundaries`` every stream of lane 1 sends such values at RF index 0
  (4, 8, 8 and 8 of them in the four blocks compared), where the correct Q
  output saturates and the mutant's differs by 2^16 before saturation. Only
  ``boundaries`` fails. Release 1.3's array multiplier reached bit 14 of the
  gain through its sign row with every negative value, so this gap came with
  the Booth rows.
- Mutant 104 (``--seed 2`` draw). The gate enable of a stream's detector
  window is ``sample_strobe | open``, and release 2.0 writes
  ``remaining_read - 1`` whenever the gate opens without a strobe. With the
  strobe term held at 1 the gate opens for every live sample of stream 7, a
  sample that arrives with no window open loads 0xFFF, and a window closes at
  the 4096th sample unless a strobe comes first. In the strobe-free part of
  ``agc_latency`` that total waits for carrier 0 of antenna 3, whose next
  window closes first, and the pair issues a word with RF index 7 that the
  reference does not expect. Only ``agc_latency`` fails. In release 1.3 the
  same load came from ``else if (open)``, which a stuck condition there would
  have reached in the same way.
- Case A2 of the design review. With ``stream_reset`` taken out of the enable
  of the NCO phase gate, release 1.3's ``port_reset`` run passed, while
  ``registers``, ``core_reset`` and ``boundaries`` failed. A port reset in
  mid-traffic often meets a sample of the port still in the lane, whose
  update opens the gate while ``stream_reset`` already selects 0 in the data,
  and in that run every NCO word was 0, so a phase left standing was 0 as
  well. With the idle port reset the run fails on that RTL (a local edit,
  never committed) on streams 2 and 3, and also on streams 0 and 6, where
  other port resets of the run met no sample in flight. It passes
  on the real RTL. The run alone also fails, with the same RTL otherwise,
  when ``stream_reset`` is taken out of the enable of the NCO frequency gate,
  the detector window gates, the DC accumulator gates, or the IQ count,
  coefficient, statistic and update gates.

Release 2.0 introduced no RTL bug among these survivors. Every clock gate
enable that they touch carries all the conditions of the load it replaced,
stream and port resets included. Two of them show how the change moved the
reach of faults. Mutant 104 of the ``--seed 2`` draw sits in a gate enable that
is now functional, since the detector's data no longer holds the window state
by itself, so a fault in such an enable is no longer a harmless extra load.
Mutant 29 of the same draw sits in the top Booth digit, which every
odd-width multiplier (``MULTIPLIER_WIDTH`` 13 or 15) uses only in the top
quarter of its range.

Open items
""""""""""

- The second entry of each antenna's gain queue in ``digital_gain`` (84
  flops and four clock gates) is never filled by a legal input, as shown
  above for mutants 26 and 29. It is still in the RTL and is to be removed
  together with the tail selection that coverage never reaches. Those two
  mutants then leave the draw.

The project's own checks
------------------------

These scripts measure what the sign-off tool does not. Each is seen to fail
once on a bad input before it is trusted, and a script that cannot run fails.
A miss stands in ``signoff/pending`` under the key in the first column until
it is met.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - key
     - measure
     - limit
   * - ``capture_band``
     - per antenna lane, data pin-to-flop delay minus the capture flop's clock
       insertion, all 52 lanes, from the routed database
     - 50 ps per port at SS and FF
   * - ``core_clk_skew``
     - latest minus earliest ``core_clk`` arrival over flop and SRAM clock
       pins, clock gates excluded
     - 80 ps at SS and FF
   * - ``core_clk_latency``
     - latest ``core_clk`` arrival at a flop or SRAM clock pin
     - 350 ps at SS
   * - ``slvt_share``
     - SLVT cells over all standard cells of the final netlist
     - 35%
   * - ``outline``
     - utilization at the floorplan and the core's aspect ratio
     - 53%, aspect at most 1.3
   * - ``floorplan``
     - placed design and flow settings against the floorplan: utilization,
       keep-outs, pin sides, macro orientation, chains, routing layers
     - as in :doc:`floorplan`
   * - ``scan_shift``
     - a pattern shifted through every chain of the final netlist, with the
       inversion parity of the chain table
     - every flop of every chain
   * - ``four_state``
     - Icarus run from reset with every flop unknown, checking the control
       outputs (``m_axis_tvalid``, ``rf_gain_valid``, ``cfg_ack``)
     - none unknown after reset

The ``floorplan`` check runs in CI on the placed design. The others run in
``make signoff``. Flat timing across a hierarchy does not apply, since the
block is one flat level.

Multipliers against release 1.3
-------------------------------

Release 2.0 builds the multiplier rows by radix-4 Booth recoding
(``partial_products``) and the detectors' squares from folded bit pairs
(``square_products``), and every product must stay bit-exact with release
1.3's. ``make check-multipliers`` compares each multiplier configuration, as
its unit instantiates it, with release 1.3's partial products and carry-save
tree. Those two files are kept unchanged in ``tests/multipliers/reference``
(commit 24e238c), so the check needs no history. The compared value is the
sum of the tree's outputs modulo 2^WIDTH, which the unit registers as its
parts and adds in the next stage, so equal sums give equal registered
results. Both lanes instantiate their units with the same parameters, and
``u_scale_i`` and ``u_scale_q`` are one configuration.

.. list-table::
   :header-rows: 1
   :widths: 16 14 44 12 14

   * - configuration
     - unit
     - products into one tree
     - tree rows, 1.3 to 2.0
     - input bits
   * - ``iq_real``
     - iq_correct
     - weight_real * y_i with addend -2^26, weight_imag * y_q, and the y_i row at 2^14; WIDTH 30
     - 31 to 17
     - 58, as 2 x 29
   * - ``iq_imag``
     - iq_correct
     - weight_imag * y_i with addend -2^26, ~weight_real * y_q with negate, and the y_q row at 2^14; WIDTH 30
     - 31 to 17
     - 58, as 2 x 29
   * - ``iq_difference``
     - iq_correct
     - plus * minus, 15 x 15 bits; WIDTH 28
     - 17 to 9
     - 30
   * - ``iq_product``
     - iq_correct
     - held_i * held_q, 14 x 14 bits, SHIFT 1; WIDTH 29
     - 16 to 8
     - 28
   * - ``nco_real``
     - nco_derotate
     - cosine * z_i with addend 2^14 and sine * z_q, each with its negate; WIDTH 30, three outputs
     - 32 to 16
     - 62, as 2 x 31
   * - ``nco_imag``
     - nco_derotate
     - cosine * z_q with addend 2^14 and sine_negated * z_i, each with its negate; WIDTH 30, three outputs
     - 32 to 16
     - 62, as 2 x 31
   * - ``gain_scale``
     - digital_gain
     - gain * value, 16 x 15 bits, addend 2^11; WIDTH 30
     - 17 to 9
     - 31
   * - ``power_squares``
     - power_detect
     - y_i^2 and y_q^2, 13 bits; WIDTH 26, three outputs
     - 30 to 14
     - 26

Each configuration is built twice in ``tests/multipliers``, once from the
reference files (``reference/configurations.sv``) and once from the present
RTL (``configurations.sv``, which follows the units' wiring). Yosys joins the
two into a miter and writes it as an and-inverter graph, and
``exhaustive.c`` evaluates the graph for every value of its inputs, 2,048
values a pass on two threads. The proof is complete because no value is
left out. SAT does not finish on these miters: on ``iq_product`` (14 x 14
bits) the Yosys SAT proof and ABC's ``iprove`` both ran past 5 minutes, and
so did Yosys on a 17-row carry-save tree against a plain sum.

The present configurations must be the units' own. ``wiring.sv`` forces the
operands inside ``iq_correct``, ``nco_derotate``, ``digital_gain`` and
``power_detect`` and compares the sum of each unit's tree with its
configuration's on 200 random draws, the extreme operands first (both
``digital_gain`` trees are compared). On release 1.3's units the reference
configurations pass the same comparison. A wrong slice, operand, negate or
parameter shows on the first draws, which is all that this part needs, since
the enumeration below proves the arithmetic.

A configuration of up to 31 input bits is enumerated whole. The four with
two products into one tree (58 to 62 bits) are enumerated in two parts, each
with one product's operands counted through and the other's held at zero.
The parts add up to the whole because each product and the extra y row feed
rows of their own and the tree keeps the sum of its rows modulo 2^WIDTH.
``carry_save_adder`` keeps that sum because each level turns three rows into
their exclusive-or and their shifted majority and only moves the others. The
3:2 group is proved by SAT on the module at widths 26, 28, 29 and 30, and the
check fails these four configurations if the present module differs from
release 1.3's other than in attributes. Each configuration must finish within
600 seconds, and a time-out fails it.

``make check-multipliers-bad`` drops the +1 that the fourth Booth row carries
for the negative digit before it, in a copy under ``build``, and must fail.
On the RTL of commit 15b8b31 it fails every configuration of
``partial_products`` with a counterexample, and ``power_squares`` passes.
Which counterexample is shown depends on the thread that finds one first
(for ``gain_scale``, value 0x820 and gain 0 give 0x7f0 against 0x800).

On the RTL of commit 15b8b31 every configuration passed, in 6 minutes 48
seconds on two threads:

=================  ======  =========
check              result  time (s)
=================  ======  =========
wiring             pass    51
``iq_real``        pass    28
``iq_imag``        pass    29
``iq_difference``  pass    14
``iq_product``     pass    4
``nco_real``       pass    124
``nco_imag``       pass    124
``gain_scale``     pass    31
``power_squares``  pass    1
=================  ======  =========

On release 2.0's merged RTL (commit 4fe0062, in a trial of CI) every
configuration passed again (``nco_real`` and ``nco_imag`` in 136 and 138 s),
and the wiring step failed,
since the units' register clock gates instantiate ``ICGx1_ASAP7_75t_R``,
which the step did not compile. It now compiles the testbench's model of that
cell, and the wiring passes on 200 operand sets.

What has been run
-----------------

The testbench, coverage and mutant checks run on the RTL in CI. The mutant
figures above are from ``signoff run --only mutants`` on the sources of commit
4daa82e (default draw and ``--seed 2``) and on the testbench of commit c70a2c6
(all three draws); the full sign-off run of run r11 drew the default set again and
passed it with the same single survivor, mutant 6.
Gate-level simulation (24 of 24), equivalence, coverage and every own script
above ran in run r11, the clean ``make signoff`` of commit 4daa82e
(``runs/r11_clean.rst``). All passed but the own core_clk skew check
(150.3 ps at SS, 116.6 ps at FF against 80 ps). Run r15 (``runs/r15_signoff.rst``)
ran the whole sign-off and every own script again on the final database of
commit ac1b885, with the scan chains ordered on the built tree: SIGNOFF PASS,
gate-level simulation 24 of 24, the default mutant draw with the same single
survivor, and every own check passing, the core_clk skew included (36.1 ps at
SS, 37.8 ps at FF). Results are in the run records and in the README's table.

Run r16 (``runs/r16_clean.rst``), one clean ``make signoff`` from an empty
build on commit 9fc146e, gave the same databases and the same results as run
r15, the same single survivor of the default draw included.

Run r29 ran ``signoff run signoff/rxdfe.toml --only
bench,coverage,mutants -j 4`` and the ``--seed 2`` and ``--seed 3`` mutant
draws on the RTL and testbench of commit 5b57005, with the figures given under
Parts added in release 2.0 and Surviving mutants, release 2.0. Gate-level
simulation was not run there. Run r30, the clean ``make signoff`` of release
2.1 on commit 1542151, ran the bench with the same runs on the new RTL and
gate-level simulation on its netlists (24 of 24), and its default mutant draw
had the survivors of run r29 (``runs/r30_release_2_1_signoff.rst``).

On the testbench of commit c70a2c6, whose ``boundaries`` run ends with the
part at RF index 0, ``signoff run signoff/rxdfe.toml --only bench,coverage -j 3``
passes (run folder ``sat_bench``, 69 s): all twelve runs, with the goals at
983.03 Msps and 16 cycles as in runs r15 and r16, and coverage at 1066 of 1069
lines and 591 of 593 branches. ``signoff run --only gatesim -j 2`` on run r15's
final database passed 24 of 24 with it (run folder ``gs``, 542 s), and the
release run of commit c70a2c6 on run r16's final database passed every check,
gate-level simulation 24 of 24 included, with the new part's line in the
gate-level logs of ``boundaries`` on both netlists (``runs/r16_clean.rst``,
Release run).
