Run r17: decap and filler clearance around new cells (ECO 1 probe)
==================================================================

What was run
------------

``eco/counters/clearance.tcl`` on a copy of release 1.2's final database
(run r16), at four threads; not a flow run. ``make eco-clearance`` repeats it.
Pin access of the whole block took 10 min 06 s at four threads (peak 2.1 GB),
so the probe keeps only the cells of a 50 x 50 um window (60 to 110 um in x
and y, inside lane 0's correction, with a 3 um margin) and removes the rest.
In the window it finds the filler runs that start at a decap cell and places
196 probe cells of 14 masters (INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2, AO21x1,
OAI21x1, AOI22x1, OA211x2, AO222x2, XOR2x1, XNOR2x1, TIEHIx1, TIELOx1), in
both row orientations:

=====  ================================================================  =================
side   placement                                                         distance (sites)
=====  ================================================================  =================
left   a decap cell of release 1.2 on the left, the probe at the          0, 1, 2
       distance
right  the probe 4 sites into the run, a new DECAPx2 at the distance on   0, 1, 2
       its right
logic  the probe abutting the logic cell that ends the run                0
=====  ================================================================  =================

Each probe pin gets a two-pin net of its own with an input of a nearby logic
cell, since pin access skips pins without a net. The window is then routed
(20 passes at most), once with every signal wire removed and once keeping the
wires of every net whose pins all stay in the window, as an incremental route
does.

Geometry
--------

The decap cells DECAPx2 to x10 have an M1 bar 0.040 um from each edge
(DECAPx1 0.072 um), and no M2. The filler cells have only the M1 rails. The
nearest signal pin of the 165 logic masters in the database lies 0.018 um
from its cell edge, and a VIA12 access keeps its M1 inside the 0.018 um pin
bar, so pin or via metal stays 0.058 um from a decap bar against an M1
spacing of 0.018 um. The bar's end-of-line keep-out (0.031 um forward) ends
inside the decap. No rule reaches across the edge between a decap cell and a
new cell.

Results
-------

Every wire of the window routed again, 6 min 43 s, peak 5.6 GB::

    #stdCellPinNoAp        = 0
    [INFO DRT-0199]   Number of violations = 1761.
    [INFO DRT-0199]   Number of violations = 288.
    [INFO DRT-0199]   Number of violations = 175.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Wires of the window's whole nets kept, 5 min 54 s, peak 6.0 GB::

    #stdCellPinNoAp        = 0
    [INFO DRT-0199]   Number of violations = 2365.
    [INFO DRT-0199]   Number of violations = 172.
    [INFO DRT-0199]   Number of violations = 88.
    [INFO DRT-0199]   Number of violations = 0.

No ``DRT-1231`` and no pin without a preferred access point, at any distance
from a decap cell. With kept wires, 16 of the 196 probes had markers after
the first pass, all between a probe and a kept wire, with no trend in the
distance to the decap (left 1, 5, 4 at 0, 1, 2 sites; right 2, 2, 2; logic
0). One of them has the shape of run r14's marker, the M1 of another net's
V1 via over the new cell::

    Short net:lanes\[0\].correction/u_nco_derotate/u_table/_1196_ inst:probe_73 (74.628, 65.025) - (74.646, 65.036) M1

The router cleared every one of them by its third pass, since it may route
the kept nets again.

Conclusion and what the ECO takes from it
-----------------------------------------

A new cell needs no free site beside a decap, filler or logic cell. The
markers of run r14 are explained by wires of kept nets that cross the sites
where new cells now stand, which the router repairs when it may reroute
those nets, and not by the decap cells. The ECO therefore removes only the
filler cells under its new cells and no decap cell. It keeps one site from a
decap cell (``ECO_DECAP_CLEARANCE = 1``) as a margin that the probe did not
show to be needed; the margin removes no cell, since new cells go only into
filler runs.

Not shown
---------

- No configuration failed, so the probe gives no failing and passing pair of
  tool lines. Run r14's ``DRT-1231`` on an old cell's pin, and its full
  reroute that kept 182 markers, are not reproduced; the run's logs are
  gone.
- Pin access computes access points once per class of instance (master,
  orientation and track offset) and reuses them. The window route, which
  sees each probe's real surroundings, is the stronger evidence.
- One window of lane 0 was probed, with less routing around it than in the
  whole block. The right-hand decap was always DECAPx2 (x4 to x10 reach the
  edge as closely).
