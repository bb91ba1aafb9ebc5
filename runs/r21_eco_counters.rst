Run r21: trial sign-off of run r20's database, and the rebuild with new names
============================================================================

Trial sign-off
--------------

``signoff run`` with a copy of ``signoff/rxdfe_eco_counters.toml`` that points
at a copy of run r20's build B database (not a release, ``-j 4``, beside the
rebuild below). Its routing and timing equal run r21's, since only names
changed. Results, from its log:

- passed: lock, size, structure, placement, bench (19 items), design,
  grid, equiv (the routed netlist against the patched netlist), coverage,
  LVS, crossings, macros, parasitics, slack (42 items), corners, power,
  gatesim (24 items, the counter checks on both netlists among them),
  clocks, constrained, exceptions, sdc, ir and routing;
- failed, frozen: the generated exceptions listed 11,074 filler cells, which
  the check leaves out::

      fail listed: 11074 frozen.except names that match no change: FILLER_1_164, FILLER_1_166, ...
      note: placement: frozen.except allows 582 changes

  so the list now holds only removed logic and decap cells;
- failed, electrical: 26 pins of new nets over the 320 ps slew limit at SS
  in both modes::

      fail slew/func/SS: 26 pins over; worst lanes[1].block_store/eco1_5802/A 0.3664 ns (at most 0.32), lanes[0].block_store/eco1_5849/A 0.3663 ns (at most 0.32)

  The ECO's repair had met the limit on the placement estimate of the new
  nets, and their routed wires are longer. The ECO now repairs slew and
  capacitance with margins of 25% and 20%;
- not seen to the end: drc, rtl, mutants, record, goals and faults (the
  trial was left once the fixes were clear).

Rebuild with new names
----------------------

``make eco-final NUM_CORES=12`` with the name fix of run r20. The stage
report equals build B's line for line (1,836 cone gates, 582 swept, 128
split buffers, 180 repair cells, 214 port nets, one ``DRT-1231`` session,
then 0 markers, 39 SLVT swaps, setup +6.6 ps at SS and hold +7.8 ps at FF).
The timing stage, which reads the extracted SPEF, printed no ``STA-1650``
warning, where build B's had printed 166. The run was stopped in the final
stage for the slew fix. Run r22 is the ECO with it.
