Run r14: make signoff from an empty build, stopped at the ECO
==============================================================

What was run
------------

``make signoff NUM_CORES=12`` in a fresh clone of commit 61caea3, with
``build/`` pointing at an empty cache folder. That commit brought four changes
into the flow: the SRAM clock-gate search that keeps each gate's best net
(run r12), the scan chains ordered on the built tree, decap cells placed
before detailed routing, and the ECO with its extraction in a process of its
own and an incremental route (run r13). The run started at 16:13. The
synthesized netlist's statistics and the placed database equal run r11's, so
every figure up to placement is r11's.

The flow reached GDS at 18:37, but the ECO's detailed route left 182 DRC
markers, so the sign-off run was stopped before its verdict. The own checks
that had run on that final database passed (clock trees and capture band).

Stages
------

=====================  ==============================================================
stage                  figures (tool lines)
=====================  ==============================================================
clock tree             ``cts: SRAMs within 8.5 ps of the flops' middle``;
                       ``scan: links between leaf nets 4921 before the reorder, 917 after``;
                       ``[INFO RSZ-0032] Inserted 3995 hold buffers.`` (r11: 5888);
                       4,092 hold buffers of all stages, 301.1 um2, in the stage's
                       database (r11: 5,985, 439.1 um2); setup 24.2 ps SS, hold 15.6 ps FF; core_clk
                       insertion 323.0 ps, skew 42.1 ps SS, 41.7 ps FF
global route           ``Total 7093276 856574 12.08% 0 / 0 / 0`` (no overflow),
                       ``Total wirelength: 684634 um`` (r11: 690,037); setup 1.4 ps SS,
                       hold 16.0 ps FF
detailed route         ``decap: 58458 decap cells, 10654.3 um2, in 36991 of 78814 free
                       gaps``, 13,945.6 um2 left free; ``Number of violations = 0.``
                       after 25 min 47 s, peak 21.8 GB
ECO                    ``eco: run, routed setup WNS 23.5 ps at SS, hold WNS -6.3 ps at
                       FF, 47 slew violations``; ``1861 cells added, resized, moved or
                       rewired``; ``2005 nets with changed pins routed again,
                       incrementally``; ``[ERROR DRT-1231] Pin
                       lanes\[1\].correction/u_power_detect/u_squares/_2742_/B does
                       not have access point``; fallback, every signal net routed
                       again: ``eco: detailed route left 182 DRC markers``; ``after
                       repair, setup WNS 23.2 ps at SS, hold WNS 8.5 ps at FF, 0 slew
                       violations``
final, own checks      core_clk insertion 287.6 ps SS, skew 35.4 ps SS and 37.9 ps FF;
                       capture band within 0.3 ps at SS and FF; sign-off stopped
=====================  ==============================================================

The ECO's markers
-----------------

The 182 markers of ``5_4_eco_drc.rpt``: 137 shorts, 34 metal spacing, 9
end-of-line keep-out, one cut spacing and one end-of-line spacing, on M1 to
M3. Compared with the database before the ECO, each of the first 25 marker
sites lies on or beside a cell that the ECO added (mostly hold buffers
``BUFx2_ASAP7_75t_R``) or moved, for example::

    Short  net:net15146 inst:hold19787  (11.1960, 107.4940) - (11.2140, 107.5050) on M1

The ECO had kept the decap cells in place and put its new cells into what
the decap cells had left of each gap. The incremental route had about the
same number of markers through its first pass (190 at 40%, 182 at 80%)
before it stopped with DRT-1231 on a pin beside them, and the full reroute
in the same placement ended with the same 182 after its last pass. The
detailed route before the ECO, with the same decap cells and no new cells,
had ended with none. The placement checks passed, and a few of the new cells
sat with free sites on both sides, so the exact geometry that the router
cannot resolve was not found in the time of this run.

Fix (commit a1581a4)
--------------------

When the ECO repairs, the decap cells leave with the fillers, the repair
and detailed placement run on the free rows, and the decap cells are placed
again by the same rule as before detailed routing. Every signal net is then
routed again, since new decap cells would short the wires that an incremental
route keeps. This is how the block was routed clean before the ECO. The stage
now fails (``FLW-0742``) when its route leaves any DRC marker, where it had
only reported them. The ECO and every later stage were run again in the same
build as run r15 (``runs/r15_signoff.rst``).

Not done
--------

The incremental route is not used. It was seen to reach its first pass with
the separate extraction (no unreached pin), but it stopped with DRT-1231, and
it cannot keep wires under decap cells placed after the repair.
