Run r22: ECO 1 on release 1.2, release 1.3
==========================================

What was run
------------

``make eco-final NUM_CORES=10`` with the ECO's scripts of commit e188b5b, on
release 1.2's final database, and then ``make eco-final NUM_CORES=12`` again
with the timing stage of commit 46559c8 (below), which reran only that stage
and the final one. Every stage of
release 1.2 reported "up to date": their input keys equal run r16's, stamp
for stamp (synth 92880d38, floorplan 560de38d, global_place 3fdf0c80, place
e97b380c, cts 6c26011f, grt f4a09461, route 44e574c0, eco aed69cea, final
4157a0de), so the database that the ECO starts from is release 1.2's.
The ECO took 41 min 30 s from the cones to GDS (synthesis of the patched RTL,
about 5 minutes, was up to date).

Cones and goals
---------------

The patched RTL, synthesised with release 1.2's settings, has 130,039 cells
against 129,166. ``eco/counters/cones.tcl`` walks back from the D pin of each
of the 192 counter flops (``lanes[*].correction/deframe_count*`` and
``lanes[*].block_store/overflow*``) to register, clock gate and macro outputs
and ports::

    cones: 192 changed registers
    cones: 1836 gates, 318 boundary pins and ports

The same walk on release 1.2's netlist gives 774 gates. Gate names of the two
netlists do not match, so every one of the 1,836 gates is new. The cones are
larger than the plan's 600 to 1,000 cells because each counter bit has the
written-value and count sums, the event and write selects, the enable and the
synchronous reset (about 9.5 gates a flop), and because each cone reaches
back through the reset's test-mode mux and the ports' input logic.

The goals in ``signoff/rxdfe_eco_counters.toml`` follow from these counts:

==================  ====================================================================  ==========  ========
figure              derivation                                                            goal        run r22
==================  ====================================================================  ==========  ========
``cells_added``     the 1,836 cone gates; at most one buffer for each of the 318 pins     1,836 to    2,230
                    and ports read, and repair of a quarter of the cone (459)             2,613
``cells_removed``   at most the release netlist's 774 cone gates and one buffer on each   <= 966      582
                    changed flop's D pin (192)
``cells_moved``     no cell of release 1.2 moves                                          0           0
``cells_resized``   no cell of release 1.2 changes size                                   0           0
``nets_rerouted``   a new net for each added cell (2,613), the 318 nets read and 192 D    <= 4,388    3,675
                    nets, 265 port nets near new cells, and up to 1,000 kept nets that
                    the route rewires beside the new wires (about 770 in run r20)
==================  ====================================================================  ==========  ========

The plan's 400 to 600 rerouted nets counted only nets of release 1.2. The
new nets, the port nets (213 in this run, see run r19) and the kept nets that
the detailed route rips up and wires again come on top.

The ECO's steps
---------------

Stage report (``eco_counters.txt``)::

    cones: 1836 gates for 192 registers
    leaves: 318 register pins and ports found by name
    leaves: 3 register pins on paths of release 1.2 with less than 100 ps of setup slack
    copied: 1836 cells, 1836 nets
    swept: 582 cells
    split: 128 register pins and ports buffered for far loads or tight paths
    before repair: changed registers setup -174.9 ps, hold 39.3 ps; block setup -174.9 ps at SS, hold -34.2 ps at FF
    repair: 266 cells added
    repair: 0 changed registers resized
    after repair: changed registers setup 143.4 ps, hold 39.3 ps; block setup 24.9 ps at SS, hold -34.2 ps at FF
    placed: 2230 new cells, 8628 filler cells removed under them, median move 3.1 um, largest 18.3 um
    placed: changed registers setup -6.5 ps, hold 48.8 ps; block setup -19.0 ps at SS, hold -34.2 ps at FF
    route: 213 port nets near new cells routed again
    route: 434 nets of release 1.2 and 2230 new nets to route; 489838 filler cells out until the fill
    route: DRT-1231 on lanes\[1\].correction/u_dc_remove/accumulator_i\[1\]\[19\]$_SDFFCE_PN0P_/SI (net lanes\[1\].correction/u_dc_remove/_0285_); the route stops and runs again in a new session
    route: detailed route stopped (DRT-1231)
    route: 1 nets that an earlier session could not finish routed again: lanes\[1\].correction/u_dc_remove/_0285_
    route: detailed route left 0 DRC markers
    timing: 18 new cells swapped to SLVT; setup at SS -19.7 ps before, 5.8 ps after; hold at FF 8.2 ps

and after the timing stage of commit 46559c8::

    timing: 18 new cells swapped to SLVT for setup and 1 for slew, 0 slew violations left; setup at SS -19.7 ps before, 5.8 ps after; hold at FF 8.2 ps

The "block" figures before the route are placement estimates; release 1.2's
routed block has +21.8 ps and +10.4 ps. The second route session's passes
went 6632, 1047, 976, 34 and 0 violations (10 min 12 s, peak 22.2 GB at 10
threads). The first session stops, in every run from r18 on, on the same
scan link of release 1.2, which the route rips up beside a new wire without
having computed its pin's access points. The repair added 223 wire and 43
load-slew buffers; no hold buffer was needed (release 1.2's 4,833 hold buffers are
all kept, none on a changed D pin). The incremental route kept every wire of
release 1.2 but those of the 434 nets whose pins changed, the 213 port nets
and the nets it rewired itself.

Final report (``final_timing.txt``)::

    final slow setup wns 5.8 ps tns 0.0 ps
    final fast hold wns 8.2 ps tns 0.0 ps

Cells against release 1.2 (``changes.txt``): 2,230 logic cells added, 582
removed, none moved or resized; no decap cell or SRAM changed; 9,058 filler
cells removed and 4,258 added, and 2,611 placed again under their old names
with another width (the final stage fills every gap again by position).
``doc/eco_counters.png`` shows the added and removed cells.

Sign-off
--------

``make signoff-eco NUM_CORES=12 SIGNOFF_JOBS=12`` on the database before the
slew swap (``--record``, 1,896 s)::

    SIGNOFF FAIL rxdfe-eco_counters (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 2 pins over; worst core_reset_sync/eco1_4/B 0.3413 ns (at most 0.32), core_reset_sync/eco1_5/A2 0.3413 ns (at most 0.32)

The two pins are the copy of the reset's test-mode mux, driven by the buffer
that the ECO put beside ``test_mode``'s port buffer 240 um away. Case
analysis holds that net constant, and repair skips constant nets, so its
slew was never repaired. Every other check passed, among them::

    PASS  frozen       7 of 7 items passed, 303 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  gatesim      24 of 24 items passed, 359 s
        note: not a full proof: 2 of 38603 compare points rest on 20000 random cycles (output_stream.m_axis_tdata[54], output_stream.skid_data[54])

The timing stage now gives the driver of a pin over the slew limit its SLVT
cell of the same footprint (commit 46559c8); on this net that left no pin
over the limit. The own checks on the finished database (``make
eco-own-checks``) all passed::

    pass: capture band ... every port within 50 ps at SS and FF (at most 0.3 ps)
    pass: core_clk insertion 290.3 ps at SS (limit 350 ps)
    pass: core_clk skew 36.2 ps at SS (limit 80 ps)
    pass: core_clk skew 37.8 ps at FF (limit 80 ps)
    cells: 128082, LVT 59375, RVT 67502, SLVT 1205
    pass: SLVT share 0.9% of cells (at most 35%)
    pass: starting utilization 52.992% (53%, at most 0.013 points below for the rounding)
    scan_shift: passed in 360 s
    four state: pass in every case

(the four-state run reads the patched RTL). ``signoff run
signoff/rxdfe_eco_counters.toml --release -j 12`` on the finished database:

::

    PASS  electrical   13 of 13 items passed, 1062 s
    PASS  slack        42 of 42 items passed, 1066 s
    PASS  frozen       7 of 7 items passed, 302 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_msps=983.03 bench_agc_latency_cycles=16 synth_cells=1.3006e+05 die_area_um2=56280 core_area_um2=54674 cell_area_um2=17444 wire_length_um=5.42e+05 power_mw=76.868 period_ns=1 setup_slack_ns=0.005759 hold_slack_ns=0.008161 timed_endpoints=51248 exceptions=27 excepted_endpoints=3536 max_delays_ns=1
    SIGNOFF PASS rxdfe-eco_counters: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 31 min 26 s. Every check of the run passed (bench, gatesim 24 of 24,
coverage, mutants, equiv, rtl, crossings, placement, routing, drc, lvs, grid,
ir, power and the rest); the record compared its figures with the rows of
the ``--record`` run above.


Release 1.2 and release 1.3
---------------------------

=====================================  ===========================  ===========================
figure                                 release 1.2 (run r16)        release 1.3 (run r22)
=====================================  ===========================  ===========================
setup at SS, func (worst path)         +21.8 ps                     +5.8 ps (new: lane 0
                                                                    ``write_address[24]`` to
                                                                    ``overflow[52]``)
setup at SS, shift                     as func                      +81.0 ps
hold at FF, func and shift             +10.4 ps                     +8.2 ps (SRAM address input,
                                                                    typical-only SRAM view)
static IR drop VDD, VSS                1.89%, 1.31%                 1.89%, 1.31%
power on the workload (TT)             76.75 mW                     76.87 mW
cell area                              17,282 um2                   17,444 um2
logic cells in the database            126,450                      128,098
hold buffers                           4,833 (355.2 um2)            4,833 (355.2 um2)
SLVT cells                             0.9%                         0.9% (1,205)
core_clk insertion, skew at SS         286.7 ps, 36.1 ps            290.3 ps, 36.2 ps
routed wire                            494,603 um                   542,000 um
DRC, LVS, routing                      passed, 0 markers            passed, 0 markers
=====================================  ===========================  ===========================

The routed wire grows by 47 mm, mostly the new nets to the two lanes and the
rewired port nets; the clock tree's cells, places and sinks are unchanged
(frozen check), and the 3.6 ps of insertion come from clock wires that the
route rewired beside new ones.

Hand-off
--------

``make handoff HANDOFF_SOURCE=build/eco_counters`` on the finished database:
24 steps passed, 0 failed, in 620 s. ``make eco-lef-pins``: "265 pins equal release 1.2's"
(each PIN block of the two LEFs, shapes included); ``make eco-lef-pins-bad``
finds the faulty LEF of ``make handoff-bad`` different, as it must.

What failed or went unchecked
-----------------------------

- The first route session stops with ``DRT-1231`` in every run on the same
  kept scan link; the second session finishes it. No full reroute was
  needed, but 3,675 nets were rerouted, against the plan's 400 to 600.
- Setup at SS is +5.8 ps, against +21.8 ps in release 1.2; 19 new cells are
  SLVT cells after the route.
- ``runs/signoff.csv``'s rows for ``rxdfe-eco_counters`` are those of the
  ``--record`` run before the slew swap, which changed one cell.
- Mutants of the patched design ran in the default draw only; coverage and
  mutants passed in both sign-off runs.
- The generated tables of the integration notes were not written again
  from release 1.3's views.
- SRAM paths, the worst hold path and the SRAMs' power rest on the
  typical-only SRAM view and are estimates, as in release 1.2.
