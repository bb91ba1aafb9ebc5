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
under 40 seconds. A run passes when every beat, gain word and register read
matches the model and its own checks hold.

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
                   together.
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
                   the reset, and a register access in the first cycle after it.
``port_reset``     each ``rxP_rst_n`` alone in mid-traffic, with a gain step pending and with a
                   decision queued, and with the port idle before it. The other ports continue
                   unchanged, index 0 falls on the frame that the interface's edge rule gives,
                   the FIFO is emptied, and a register access in the first cycle after it.
                   Every port is also released just before an I0 word, which is sampled at the
                   first edge and so must not start index 0.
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
                   bit 9), so a total one lower or one higher issues a gain word.
=================  ==========================================================================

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

One mutant of the default draw survives, and it is equivalent. It holds the
negative saturation test of the DC accumulator update (``value <
-25'sd8388608`` in ``dc_remove``) at 0. That test can never be true. With
``k`` the clamped shift (4 to 12) the estimate is ``acc >>> k`` and the update
adds ``y = sat13(x - est)`` for a 12-bit ``x``. When the estimate is -2048 or
less, ``y`` is not negative, so the sum is at least ``acc``. Otherwise ``acc``
is at least ``-2047 * 2^k``, which is at least ``-2^23 + 2^12``, and ``y`` is
at least ``-2^12``. The estimate and the sum read the same accumulator value,
because two samples of one stream are granted at least four cycles apart and
the update is written three cycles after the grant. The positive bound is
unreachable in the same way. The tool's proof does not finish on the flat
design, so the mutant is listed as a survivor.

The draw of ``--seed 2`` leaves two survivors, and no input within the rules of
:doc:`interface` can expose either of them. The tool's proofs do not finish on
the flat design for these either.

The first inverts bit 14 of the registered Q estimate in ``dc_remove`` on every
cycle without a grant. The register is loaded at every grant and feeds only the
subtraction that forms ``y``. A ``y`` value enters state only at the edge after
it is formed, and only for a granted sample: the DC sum, the detector squares
and the IQ products take it at the second edge after the grant, and every later
register that holds it is either a pipeline register without feedback or state
enabled by the sample's valid flag. That ``y`` was formed at the first edge
after the grant from the estimate that the grant itself loaded. A flipped bit is
therefore always reloaded before it is read for a sample, and no output can
differ.

The second holds the core reset of the six live flags of lane 1 (``stage_valid``
in ``lane``) at 0. The flags are a shift register fed by the admission result of
the entry register, whose valid flag the core reset clears at the first core
edge after ``rst_n`` falls. From then on the flags shift in zeros, so they are
clear after the seventh edge, and only the values read at the second to the
seventh edge of the reset differ from the correct design. At those edges every
state that they enable is held by a reset with priority. The per-stream state of
DC removal, the detector, IQ correction, the NCO, the gain queue and antenna
admission is held by the port reset, which is registered high at the first core
edge of the core reset and so acts from the second. The valid flags of the
window total, the IQ statistic and update, and the gain stage are held by the
core reset. The only registers without a reset that the flags can load are the
head word of a gain queue (RF index and landing sample), which is invalid after
the reset and is loaded again by the restating word before it is read. Because
``rst_n`` must stay low for at least 16 core cycles, no output can differ. Only
a core reset that ends before the flags have cleared would let samples in flight
reach the state after it.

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

What has been run
-----------------

The testbench, coverage and mutant checks run on the RTL in CI. Gate-level
simulation, equivalence and every own script above have run on the final
database of run r10, and passed but the starting utilization. Results are
in the run records and in the README's table.
