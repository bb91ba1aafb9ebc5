Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it (areas and pin counts against the floorplan, budgets across
boundaries and corners, clock and power plans, and the design's own hazards)
and reported only faults that they could show with a failing case. Rows R1 to
R13 are those findings. Rows S1 to S5 are further failing cases of the same
kind, which the specification now handles as shown. Each row names the
testbench run, sign-off check or project script that covers it, as listed in
:doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The IQ coefficient loop takes 6 to 8 cycles, while a stream's next
       sample can arrive 4 to 9 cycles later. The first sample after an
       estimation block then used the old or the new coefficient depending on
       rxclk phase.
     - serious
     - A new coefficient applies from the fourth sample of the stream's next
       block (:doc:`specification`, IQ correction and estimation).
     - ``iq_phase``
   * - R2
     - With ``m_axis_tready`` at 0, 1, 1 under a valid beat, a slice that sees
       it a cycle late sends the beat twice or loses it.
     - serious
     - ``m_axis_tready`` drives the output register's load enable directly, and
       a skid buffer holds every beat in flight (:doc:`interface`, Output
       stream).
     - ``backpressure``
   * - R3
     - A core reset restarted the lane's sample count, so later landings missed
       the RF block's count by the frames lost in the reset, and ``agc``
       returned to its reset index while the RF block kept its own.
     - serious
     - The sample index is counted in the capture domain, cleared only by the
       port reset and carried in each FIFO entry. ``agc`` restates every
       antenna's index after a core reset.
     - ``core_reset``, ``restate``
   * - R4
     - A port reset dropped at the lane a step that the RF block still applied,
       and a queued decision could go out while the port was in reset.
     - serious
     - A port reset drops the antenna's waiting totals and decision in flight,
       no word is issued for an antenna in reset, and a restating word follows.
     - ``port_reset``, ``restate``
   * - R5
     - With an rxclk stopped at power-on, synchronously reset FIFO pointers
       stayed random after the core reset and stale words were delivered.
     - serious
     - ``rst_n`` clears the FIFO pointers, Gray registers and synchronizers
       asynchronously on both sides, and these flops are not scanned
       (:doc:`clocking`, Resets).
     - ``stopped_clock``, ``four_state``
   * - R6
     - Recursive per-stream state without reset left the NCO phase, DC estimate
       and IQ coefficient random after a minimum-length reset, and
       ``rf_gain_valid`` unknown in a four-state run.
     - serious
     - Control flops, valid flags and recursive state take a synchronous reset
       to the values that the specification gives.
     - ``min_reset``, ``four_state``
   * - R7
     - One feed point a rail every 50 um and free-running SRAM clocks gave
       about 3.6 to 3.8% of static drop against 3%.
     - serious
     - SRAM clocks are gated by the access enable, the bumps are 16 um pads
       with feed points over each, and the budget is split 2.3% above M6 and
       0.7% below (:doc:`floorplan`, Power grid).
     - sign-off power and ir
   * - R8
     - The landing index depended on the crossing phase.
     - minor
     - The landing is the window's last sample index plus ``RF_LAT``, clamped
       to at least 16 (:doc:`clocking`, Minimum RF latency).
     - ``agc_latency``
   * - R9
     - The stage budget left out up to about 115 ps of skew and clock OCV where
       launch and capture split near the root.
     - minor
     - Paths that cross regions are registered at both ends with about 450 ps
       of logic (:doc:`clocking`, Stage budget).
     - sign-off slack on the placed and routed runs
   * - R10
     - Skew measured over clock-gate pins counts a gate's own delay (98 ps for
       ``ICGx1`` at SS) as skew.
     - minor
     - Skew is measured over flop and SRAM clock pins only.
     - ``core_clk_skew``
   * - R11
     - A frame slip let two samples of one stream enter a lane less than four
       cycles apart.
     - minor
     - The arbiter grants a port's head of the carrier it gave last only four
       cycles after that grant.
     - ``deframe``
   * - R12
     - A synchronous reset behind a closed clock gate never reached its
       registers.
     - minor
     - Every clock-gate enable includes its domain's reset (:doc:`clocking`,
       Resets).
     - ``core_reset``, ``port_reset`` with the port idle before
   * - R13
     - An error report written in the strobe's cycle was used or lost depending
       on the order of the two.
     - minor
     - A new-report flag per carrier is set by the write and cleared by the
       strobe that uses it. A write in the strobe's cycle counts for the next
       slot.
     - ``registers``
   * - S1
     - A port reset cleared FIFO read-side state asynchronously while the
       arbiter shared with the other port read it.
     - serious
     - The core side takes the port reset through a two-flop synchronizer and
       clears the read side synchronously. Only ``rst_n`` clears core flops
       asynchronously.
     - ``port_reset``, ``min_reset``
   * - S2
     - An output that waits for ``m_axis_tready`` before raising
       ``m_axis_tvalid`` deadlocks with a receiver that raises
       ``m_axis_tready`` only after ``m_axis_tvalid``.
     - serious
     - ``m_axis_tvalid`` never waits for ``m_axis_tready``. The output register
       loads when ``m_axis_tready`` is high or ``m_axis_tvalid`` is low.
     - ``backpressure``
   * - S3
     - After a port reset the RF control block and the capture domain could
       count index 0 from different frames.
     - serious
     - ``rxP_rst_n`` is released synchronously to ``rxclkP`` with timed setup
       and hold, and the first frame is fixed by an edge rule
       (:doc:`interface`, Antenna port).
     - ``port_reset``, rx reset timing in the constraints
   * - S4
     - A restating gain word after a reset had no defined landing sample.
     - serious
     - The word is issued once the antenna's first sample after the reset
       (``i0``) reaches the lane and lands at ``i0 + RF_LAT``. Samples before
       the landing are discarded.
     - ``core_reset``, ``restate``
   * - S5
     - A word replaced an earlier one that the RF block had already applied and
       the lane had not, leaving RF and digital gain apart.
     - serious
     - Outside resets no word replaces another. ``agc`` discards a window pair
       whose last index lies before the previous word's landing, and the lane
       queues two words per antenna.
     - ``restate``, ``agc_latency``

ECO 1: settable, saturating event counters
------------------------------------------

The plan's ECO 1 section (the specification's section of the same name) was
reviewed against the requirements, the interface page and the RTL that the
change touches, in the same way. Rows E1 to E4 are its findings, and the plan
takes each fix. The write paths were worked at the plan's distances (up to
335 um from ``cfg_port`` and 435 um from the ``cfg_addr`` pins) and fit one
cycle. Ports, pins, pin order, outline and clock tree are not altered by the
change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Release 1.2's core has no free sites. Keeping the decap cells and
       putting new cells beside them repeats run r14, where the incremental
       route stopped with ``DRT-1231`` and even a full reroute left 182 markers
       at the new cells. Removing every decap cell and rerouting every net, as
       the released ECO stage does, breaks the frozen placement and any reroute
       goal drawn from the cones.
     - serious
     - New cells go into filler runs only, one site from every cell of
       release 1.2, and only the filler cells under them are removed. A probe
       on a copy of release 1.2's database (run r17) found that a decap cell
       needs no clearance and that r14's markers came from kept wires over the
       freed sites. A route that stops on a kept net (``DRT-1231``,
       ``DRT-0206``) runs again in a new session with that net's wires removed
       (runs r18 to r20). No full reroute was needed.
     - the ECO's route report (run r22: one new session, then 0 markers) and
       the ``frozen`` check
   * - E2
     - No run could reach saturation. ``OVERFLOW[s]`` needs 65,535 dropped
       blocks at least 2,048 cycles apart (about 134 ms) and ``DEFRAME[p]``
       about 262 us of deframing errors, against an 80 us watchdog. With
       writes that only clear, stopping at 0xFFFF, events while saturated and
       a write while saturated are never simulated, and mutants of the
       all-ones detect survive.
     - serious
     - A write loads ``cfg_wdata[15:0]`` (0 clears), and an event at the
       writing edge counts on top of the written value, saturating.
     - ``counters`` (each counter preset to 0xFFFE through the register
       port)
   * - E3
     - The cell budget counted only new logic. Gate names do not match, so
       every gate of the 192 flops' new cones is added, the old cones are
       removed, and the 192 output nets are routed again.
     - minor
     - The ECO's goals come from the patched netlist's cones.
     - the ``frozen`` check's figures against the goals
   * - E4
     - ``access`` in ``cfg_port`` is high for reads as well as writes, so a
       clear decoded from it zeroes the counter that a once-a-slot read
       returns.
     - minor
     - The write lines are decoded from ``write_access``.
     - ``counters`` (a counter read twice with events between accumulates)

Release 2.0: area and power recovery
------------------------------------

The plan's release 2.0 changes (the specification's section of the same name)
were reviewed against the requirements, the released RTL, constraints and
clock-tree scripts, and the records of runs r16 and r22. Rows A1 to A5 are the
findings, and the plan takes each fix. The rows saved by Booth recoding at the
operand widths used, the tie and hold-buffer areas, the outline at 53% with
both banks, the power split against the SRAMs' fixed share and the enable
paths through led gates were worked again and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A 16-flop group behind the wrapper's ``ICGx1_ASAP7_75t_R`` on a leaf
       net (about 11.5 fF) adds about 98 ps at SS, so its flops arrive at
       about 388 ps against 350 ps, with about 134 ps of skew to the ungated
       pipeline. A 32-flop word reaches about 440 ps, and an 80-flop
       statistic group exceeds the gate's 46 fF load and the 64-sink leaf
       rule. The tree builder leaves gated branches a gate delay late, and
       only the SRAM gates are led. At FF, unled gates leave direct paths into
       gated flops short of hold.
     - serious
     - At most 24 flops a gate. The tree is built with the gated flops free,
       and each register gate then takes the place of the leaf buffer that
       drives most of its flops, on the tree net that precedes them, sized for
       its load (SLVT, about 15 ps slower than the buffer it replaces). Gates
       that would crowd one net get a driver of their own (Clocking, Register
       clock gates). Skew is judged at SS and FF. Enable paths are budgeted
       for the lead and the gate's setup (about 65 ps). Gate-level simulation
       takes each gate cell's function from its Liberty view, so no model is
       added beside the testbench's.
     - the clock tree check at SS and FF, insertion at SS, and hold at FF in
       sign-off
   * - A2
     - A gate enable that carries only the core reset fails when port 1 is
       reset alone in mid-traffic. The arbiter grants no port 1 entry, so the
       gates of streams 2 and 3 never open, and their NCO phase, DC
       accumulators, windows and statistics keep old values after the
       release.
     - minor
     - Each enable is the group's full load condition, including
       ``stream_reset`` and register-port writes.
     - ``port_reset``, ``core_reset`` and ``registers`` on the RTL and both
       netlists
   * - A3
     - The duplicated ``entry[40]`` flop has the same D and enable as the
       original, so synthesis merges the two and the 131 ps ``BUFx6f`` stage
       stays.
     - minor
     - Both flops carry a keep attribute, and the netlist is checked to hold
       both.
     - the netlist check and the worst-path excerpt in the run record
   * - A4
     - The budget's lines added to 3,100 um2 against the 2,094 um2 needed. The
       enable muxes of about 4,400 flops are about 450 um2, not 700, and the
       gates' own area is a cost. The multipliers' share is 41% of 17,444 um2,
       not 44%.
     - minor
     - The budget is restated (about 2,800 um2 saved, 700 um2 above the
       goal).
     - the area breakdown by unit before and after, in the run record
   * - A5
     - The 16 ps hold repair margin was read as a second uncertainty. It
       covers the 11 ps that routing and extraction took off the FF hold
       slack, on top of the 10 ps uncertainty in the constraints. A margin of
       0 would push repairs into the routed ECO.
     - minor
     - 12 ps, since links within a clock-tree leaf start at about 12.5 ps.
     - hold buffers per stage and the FF hold slack after routing, in the run
       record

Release 2.0 sign-off
--------------------

Run r25 built release 2.0 with every goal met but failed sign-off on gated
clock slews, left reachable mutants alive and placed pins across the die edge.
Rows S1 to S5 are those findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - row
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - Each register gate took the place of one leaf buffer and drove flops
       from about eight leaves, up to 24 flops over 35 um, and 182 gates drove
       them through a ``BUFx12f`` of their own. Sign-off read 58 gated flop
       clock pins over 60 ps at TT (68.6 ps at lane 0's DC accumulators), and
       the extra level made gated flops up to 30 ps later than ungated ones.
     - major
     - Each gate is copied per group of its flops (at most 16 um across and
       24 flops) in place of a leaf buffer, with no buffer below it
       (Clocking, Register clock gates).
     - sign-off ``clocks`` and the clock tree report's worst gated and
       ungated flop slews at SS, FF and TT, in the run record
   * - S2
     - Every signal pin was centred on the die edge, so each 0.192 um shape
       reached 0.096 um outside the die and the LEF abstract had pins outside
       its boundary, which chip integration's checks reject.
     - major
     - Each shape lies inside the die with one end on its edge, still on its
       track and above its layer's minimum area (Floorplan, Pins).
     - ``make check-pins`` (a second bad case with a pin across the edge),
       and the hand-off's LEF and GDS read-backs
   * - S3
     - Four reachable mutants survived because no run reached their case:
       bit 33 of lane 0's window total (default draw, 16) needs full-scale
       4096-sample windows, antenna 3's first reset synchronizer stage
       (default draw, 29) needs the exact first sample after a core reset,
       Booth digit 7 of lane 1's Q gain product (``--seed 2``, 29) needs a
       derotated Q value above 2^13 at RF index 0 to 3, and the strobe term of
       a window gate enable (``--seed 2``, 104) needs 4096 samples of a stream
       without a strobe.
     - major
     - ``agc_latency`` ends with full-scale 4096-sample windows on antenna 0
       and a stream run past 4096 samples without a strobe, ``boundaries``
       ends with derotated Q values past 8192 at RF index 0, and after a core
       reset the restating word must name exactly the first sample written
       (Verification, Surviving mutants).
     - each mutant run alone against the run that catches it, and the
       ``mutants`` draws, in runs r27 and r28
   * - S4
     - With ``stream_reset`` taken out of the NCO phase gate's enable
       (case A2), ``port_reset`` alone passed, because every NCO word was 0
       and a sample still in the lane cleared the phase through the gate.
     - minor
     - ``port_reset`` turns every NCO from the first strobe and ends with
       port 1 idle for 100 ns and then reset alone.
     - ``port_reset`` alone fails on that RTL and on seven other gate enables
       stripped of ``stream_reset``, and passes on the released RTL
   * - S5
     - Run r25's final stage ran twice in one build on two commits, so no
       single clean build stood behind the release.
     - minor
     - One ``make signoff`` from an empty build on the release commit, with
       no stage run again after a later commit.
     - run r27's record

Release 2.1
-----------

Release 2.1 repairs two faults of release 2.0 in one new layout. Rows R1 and
R2 are those faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - row
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - A write of ``OVERFLOW[s]`` whose ``cfg_req`` was high as the core reset
       ended, or rose before the first core edge after ``rst_n`` rose, was
       acknowledged and lost, and the counter read 0. ``cfg_port`` left the
       core reset one edge before ``bfp``, which takes it through the
       registered port resets, so the counter's reset won over the write.
     - major
     - ``cfg_port`` performs no access until one edge after its own release
       from the core reset, so that every unit it writes is out of reset at
       its first access, the fourth core edge after ``rst_n`` rises
       (Interface, Register port).
     - ``core_reset`` writes every ``OVERFLOW[s]`` both ways and reads each
       back (Verification, Testbench runs); it fails on the release 2.0 RTL on all
       eight streams
   * - R2
     - The clock tree stage let an SRAM's clock pin lie up to 15 ps from the
       flops' middle, against the 10 ps that the clocking notes give, and
       run r27 put two SRAMs 14.5 ps late. Gates that shared one driver on
       wires of up to 177 um moved each other's delay at every pass and saw
       edges of up to 178 ps.
     - minor
     - Each SRAM gate has a driver and a repeater of its own, the net choice
       leads the SRAM with the fastest repeater and the repeater's cell trims
       the lead; the stage fails beyond 10 ps (Clocking, The core_clk tree).
     - the clock tree stage's ``FLW-0731`` check, with each SRAM's lead in
       the stage log of the run record
