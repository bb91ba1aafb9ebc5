Run r19: second ECO 1 run, stopped with DRT-0206 on two port nets
=================================================================

What was run
------------

``make eco-counters NUM_CORES=12`` with the changes that run r18 called for:
one site of clearance from every cell of release 1.2, the database saved
after the incremental global route, and a route that stops on a pin without
an access point run again in a new session from that database. The inputs
were otherwise those of run r18.

What happened
-------------

Placement with the wider clearance (stage report)::

    placed: 2143 new cells, 8271 filler cells removed under them, median move 3.3 um, largest 17.5 um
    placed: changed registers setup -32.8 ps, hold 48.8 ps; block setup -71.8 ps at SS, hold -34.2 ps at FF

(placement estimates; the worst new path runs from ``cfg_wdata[5]`` through
the shared increment of the written value to lane 1's ``overflow[17]``).

The first session stopped on the same pin as run r18, which confirms that
the stop comes from a kept net that the route rips up, not from a new
neighbour::

    [ERROR DRT-1231] Pin lanes\[1\].correction/u_dc_remove/accumulator_i\[1\]\[19\]$_SDFFCE_PN0P_/SI does not have access point

The second session, with that net's wires removed, found no pin without an
access point and converged, but two kept output-port nets lost their ports
when the route ripped them up in its fourth pass::

    [INFO DRT-0199]   Number of violations = 5960.
    [INFO DRT-0199]   Number of violations = 1064.
    [INFO DRT-0199]   Number of violations = 929.
        Completing 100% with 29 violations.
    Error: rf_gain_sample[4] 1 pin not visited #guides = 31
    Error: rf_gain_antenna[1] 1 pin not visited #guides = 34
    [ERROR DRT-0206] checkConnectivity error.

The block's ports lie off the routing grid (``DRT-0421``, ``DRT-0422`` for
most of them), and the incremental route computes access only for the pins of
the nets that it routes, so a kept port net cannot be joined to its port
again once ripped up. The run was stopped there.

Fix
---

- Port nets within 60 um of a new cell lose their wires with the touched
  nets, so that the route computes their port access from the start.
- A route that stops with ``DRT-0206`` adds the nets with a pin not visited
  to the nets of the next session, as for ``DRT-1231`` (at most four
  sessions).

Run r20 (``runs/r20_eco_counters.rst``) is the ECO with these changes.
