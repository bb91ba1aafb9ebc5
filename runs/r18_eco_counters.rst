Run r18: first ECO 1 run, stopped with 2,025 markers
===================================================

What was run
------------

``make eco-counters NUM_CORES=6 ECO_CLEARANCE=1`` on release 1.2's final
database (run r16, rebuilt unchanged: every base stage reported "up to date"),
with the patched RTL of commit e6b3c60 synthesised with the base's settings.
The stage then kept one site between a new cell and a decap cell only, and a
route that stopped on a pin without an access point was run again in the
same session. The run took 42 minutes.

What happened
-------------

The copy, sweep, repair and placement worked as intended (stage report)::

    cones: 1836 gates for 192 registers
    swept: 582 cells
    split: 127 register pins and ports buffered for far loads
    repair: 180 cells added
    after repair: changed registers setup 52.5 ps, hold 39.3 ps; block setup -44.1 ps at SS, hold -34.2 ps at FF
    placed: 2143 new cells, 8277 filler cells removed under them, median move 2.4 um, largest 11.7 um
    route: 434 nets of release 1.2 and 2143 new nets to route; 490189 filler cells out until the fill

(The block figures are placement estimates of release 1.2's routed paths; the
routed block has +21.8 ps and +10.4 ps.) The detailed route reached 20% of its
first pass with no violation, then stopped::

    [ERROR DRT-1231] Pin lanes\[1\].correction/u_dc_remove/accumulator_i\[1\]\[19\]$_SDFFCE_PN0P_/SI does not have access point
        Completing 30% with 2025 violations.

The pin belongs to a flop of release 1.2 on a net that the ECO did not touch
(``lanes\[1\].correction/u_dc_remove/_0285_``, a scan link). The incremental
route computes access points only for the pins of the nets it routes (3,980
pins in 599 instance patterns here), so a kept net that a worker rips up
because a new wire crowds it can meet a pin without one. That net lost its
wires and the route ran again in the same session. It found no further
``DRT-1231`` but started from the 2,025 violations of the stopped pass and
ended every pass from the fifth to the 64th with exactly that count::

    [INFO DRT-0199]   Number of violations = 2025.
    [ERROR FLW-0743] eco_counters: the detailed route left 2025 DRC markers

The markers were 1,046 shorts, 739 end-of-line keep-outs, 112 metal
spacings, 89 end-of-line spacings, 24 cut spacings and 15 others, mostly on
M2 and M3. 1,570 of them involved a new net and 455 only nets of release 1.2
that the ECO had not rerouted, so they are the stopped pass's partial wiring,
which the second route in that session never took up again.

Fix
---

- A route that stops on ``DRT-1231`` is not run again in the same session.
  The ECO saves its database after the incremental global route
  (``5_5_eco_placed.odb``), and ``eco/counters/route.tcl`` starts a new
  session from it in which the nets with such a pin lose their wires as
  well, as the tool notes on closing describe (at most three sessions).
- A new cell keeps one site from every cell of release 1.2 (decap, tap and
  logic cells), not only from decap cells, so that no old cell gains a new
  neighbour. The probe of run r17 found no need for this beside decap cells.
- A route with markers left writes ``5_5_eco_markers.odb`` and fails the
  stage, so that no database with markers is taken on.

Run r19 (``runs/r19_eco_counters.rst``) is the ECO with these changes.
