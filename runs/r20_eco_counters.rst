Run r20: third ECO 1 run, routed clean, in two builds
=====================================================

What was run
------------

``make eco-counters NUM_CORES=12``, then ``make eco-final``, with the port-net
rule and the ``DRT-0206`` handling of run r19. The run was built twice in
the same folder: build A as described, and build B after a fix that build A
called for.

Build A: routed clean, an old path missed setup
-----------------------------------------------

Stage report::

    route: 214 port nets near new cells routed again
    route: 434 nets of release 1.2 and 2143 new nets to route; 490195 filler cells out until the fill
    route: DRT-1231 on lanes\[1\].correction/u_dc_remove/accumulator_i\[1\]\[19\]$_SDFFCE_PN0P_/SI (net lanes\[1\].correction/u_dc_remove/_0285_); the route stops and runs again in a new session
    route: 1 nets that an earlier session could not finish routed again: lanes\[1\].correction/u_dc_remove/_0285_
    route: detailed route left 0 DRC markers
    timing: 39 new cells swapped to SLVT; setup at SS -35.3 ps before, -31.9 ps after; hold at FF 7.9 ps

The second session's passes went 5960, 1064, 929 and so on to 0. Every new
path met setup (the worst, ``cfg_wdata[1]`` to lane 1's ``overflow[12]``, at
+5.6 ps), but a path of release 1.2 missed::

    Startpoint: lanes[0].correction/entry_port$_DFFE_PP_
    Endpoint: lanes[0].correction/u_iq_correct/weight_imag[4]$_DFF_P_
       6   13.7  137.3  123.4  410.7 v lanes[0].correction/entry_port$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                                 -31.9   slack (VIOLATED)

``entry_port`` is read by the deframe counters' new event logic, and its new
loads and their wire slowed its flop's output. Its path had 32.6 ps of setup
slack in release 1.2 (release 1.2's own parasitics). Fix: the ECO reads
release 1.2's SPEF before any edit and gives each register pin whose paths
have less than 100 ps of setup slack a new buffer beside its driver for the
new loads, as it does for far loads (three pins in all).

Build B: timing met, three new nets without parasitics
------------------------------------------------------

Stage report::

    leaves: 3 register pins on paths of release 1.2 with less than 100 ps of setup slack
    split: 128 register pins and ports buffered for far loads or tight paths
    route: detailed route left 0 DRC markers
    timing: 39 new cells swapped to SLVT; setup at SS -37.5 ps before, 6.6 ps after; hold at FF 7.8 ps

The final report gave setup +6.6 ps at SS and hold +7.8 ps at FF. It also
warned, 390 times::

    [WARNING STA-1650] .../6_final.spef line 1525875, net eco1_lanes\[1\].correction/entry_port not found.

for three new nets (``eco1_lanes\[0\].correction/entry_port``,
``eco1_lanes\[1\].correction/entry_port``, ``eco1_registers/request``),
whose names put the ECO's mark ahead of the hierarchy. The SPEF reader
resolves a name through its hierarchy, so those nets had no parasitics in
the final report. Fix: a new name keeps its hierarchy and marks only its last
part (``lanes\[1\].correction/eco1_entry_port``).

Run r21 is the ECO with both fixes, and a trial sign-off of build B's database.
