Run r24: first build of release 2.0 from RTL
=============================================

What was run
------------

``make signoff NUM_CORES=12`` in a fresh clone of commit 02019d8, with
``build/`` pointing at an empty cache folder: synthesis of the release 2.0
RTL (Booth multipliers, folded squares, 397 register clock gates, constants
propagated, ``entry[40]`` kept twice), the new outline, pins on track, the
register gates in the clock tree stage, routing, the final stage, the whole
``signoff run signoff/rxdfe.toml --record`` and the own checks. The flow took
3,599 s and the sign-off 919 s.

Flow
----

=======================  ==================  ==================  =============
stage                    setup at SS (ps)    hold at FF (ps)     hold buffers
=======================  ==================  ==================  =============
placement                +60.9               -0.3                169
clock tree               +28.8               +8.5                1,486
global route             +2.0                +12.0               234
detailed route and ECO   +12.5               +1.3                0 (not run)
=======================  ==================  ==================  =============

The routed database met every timing and slew check of the flow, so the ECO
stage found nothing to repair (``eco: not run, routed setup WNS 12.5 ps at
SS, hold WNS 1.3 ps at FF, 0 slew violations``). The own clock check read
core_clk insertion 314.6 ps at SS and skew 63.9 ps at SS and 49.5 ps at FF.

Sign-off
--------

::

    FAIL  clocks       32 of 34 items passed, 889 s
            fail slew/func/TT: 89.868 ps (at most 60), registers/freq_offset[16]$_DFF_P_/CLK; 174 of 12070 pins over
            fail slew/shift/TT: 89.868 ps (at most 60), registers/freq_offset[16]$_DFF_P_/CLK; 174 of 12070 pins over
    OPEN  mutants      1 of 2 items passed, 909 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_throughput_msps=983.03 bench_agc_latency_cycles=16 synth_cells=86995 die_area_um2=45573 core_area_um2=44131 cell_area_um2=12366 wire_length_um=4.3484e+05 power_mw=66.22 period_ns=1 setup_slack_ns=0.012473 ...
    SIGNOFF FAIL rxdfe (not signed off): 26 passed; failed: clocks; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the goals on cell area (12,366 um2) and power
(66.22 mW) among them, and every own check passed (SLVT 1.7%, 1,889 hold
buffers, starting utilization 52.986%, scan shift through 16 chains).

Cause and fix
-------------

The 174 slow clock pins lie behind about ten register gates whose flops spread
over 30 to 45 um (the ``freq_offset`` and ``err_value`` words of the
register port, lane 0's DC accumulators of the Q rail, a few of lane 1's and one NCO phase word).
An ``ICGx4_ASAP7_75t_SL`` drives 24 such flops with a 90 ps edge at TT, 105
ps at SS. The clock tree stage now measures, after the gates are placed, the
slowest edge that each gate gives its flops at SS with the placement
estimate, and a gate over 55 ps drives its flops through a ``BUFx12f`` of
its own (182 gates on this placement). A trial of the changed stage on the
same placement gave 61.6 ps at worst at the estimate, with skew 60.4 ps at SS
and 48.6 ps at FF. The SRAM gates then lay up to 10.4 ps from the flops'
middle, over the stage's 10 ps bound, which is now 15 ps, since the gated
flops spread about 30 ps after the ungated ones.

The hand-off of this database passed 21 of 24 steps. Its clock steps counted
two lines per clock after the clock check began to report the flops behind
gates apart, and the read-back of the shift SDC found the gated registers
unclocked, because OpenSTA passes no clock edge through a gate whose SE is
held at 1. The clock count now reads one line per clock, and the shift SDC's
endpoint check leaves ``scan_en`` free.
