r9: full pass from a clean build
================================

The whole flow was rebuilt from the committed files of commit 976d438 with
the back-end changes that run r8 called for: a scan enable tree built before
the clock tree and a hold margin of 16 ps in place of 8. NUM_CORES was 12.

Scan enable tree and clock tree
-------------------------------

With the case analysis lifted during ``repair_design`` in the clock tree
stage, the scan enable and test mode nets got their buffer trees::

  [INFO RSZ-0038] Inserted 320 buffers in 2 nets.

Hold repair after the tree found 5,922 endpoints under the 16 ps margin,
nearly all of them scan inputs (``SI``), and inserted 6,218 hold buffers
(+1.6% of cell area). The tree itself is within its limits at the placement
estimate, with no room left at SS:

==========================  ==========  ==========
figure                      SS          FF
==========================  ==========  ==========
core_clk insertion          350.0 ps    253.0 ps
core_clk skew               74.4 ps     79.5 ps
rxclk skew                  15 to 20 ps 12 to 16 ps
==========================  ==========  ==========

Global and detailed routing
---------------------------

Global routing had no overflow (M3 the fullest layer at 27%). Repair on its
parasitics added 219 hold buffers. The detailed router ended with no
violations after six passes (25,513, 2,585, 1,407, 30, 1, 1, 0), with
501,227 um of wire and 1,124,833 vias, in 36 minutes on 12 threads and
21 GB. The antenna check that had taken 37 minutes on the unbuffered scan
enable in run r7 now takes seconds.

=====================  ===========  ===========  ===================
figure                 clock tree   global route detailed route
=====================  ===========  ===========  ===================
setup WNS at SS        +0.1 ps      +9.8 ps      +28.8 ps
hold WNS at FF         +14.0 ps     +12.7 ps     -3.5 ps, one endpoint
=====================  ===========  ===========  ===================

The routed figures are the flow's own extraction. ``signoff run --only
timing`` on the routed database agreed, and found one more kind of miss::

  fail slew/func/SS: 47 pins over; worst lanes[0].correction/u_dc_remove/_3621_/A2 0.4262 ns (at most 0.32)
  fail hold/shift/FF: -0.003685 ns (at least 0), scan_in[10] to lanes[0].correction/u_nco_derotate/sine_negated[15]$_DFF_P_/SI; 1 of 25378 endpoints miss

The slew miss is one net in the lane 0 DC remover that drives 46 gate
inputs. Its estimate at global route was under the limit, so repair left it.

ECO
---

The first ECO inserted 135 hold buffers (450 endpoints under the 16 ps
margin) and stopped in the incremental global route::

  [ERROR GRT-0116] Global routing finished with congestion.

With congestion allowed, the incremental detailed route ended its first pass
with 2,556,856 markers and stopped with the same fault as in run r8, on a net
that repair had not touched::

  Error: checkConnectivity break, net net7017
  [ERROR DRT-0206] checkConnectivity error.

The ECO stage now repairs the design rules before timing, keeps the repaired
placement, and routes every signal net again from a fresh global route. That
run (r9-eco) added 2 slew buffers and 455 hold buffers (450 endpoints under
the margin) and routed clean in 36 minutes::

  eco: run, routed setup WNS 28.8 ps at SS, hold WNS -3.5 ps at FF, 54 slew violations
  eco: 1164 cells added, resized, moved or rewired
  eco: after repair, setup WNS 40.5 ps at SS, hold WNS 9.7 ps at FF, 47 slew violations

The final stage's own checks passed on the extracted database: core_clk
insertion 301.4 ps at SS, skew 59.7 ps at SS and 64.2 ps at FF, and every
port's capture band within 0.5 ps at both corners.

Full sign-off
-------------

``signoff run signoff/rxdfe.toml -j 8 --record`` on that database, with the
flow and testbench of commit fed3cfc and the configuration of 5175151 except its feed points,
ended in SIGNOFF FAIL with 22 checks passed. Setup and hold pass in both
modes at every corner (setup +40.5 ps at SS, hold +9.7 ps at FF), as do
equivalence with the synthesized netlist and the RTL, crossings, structure,
clocks, the SDC checks, coverage, mutants, power (77.1 mW on the workload)
and the grid. The misses:

==============  ==========================================================
check           cause
==============  ==========================================================
gatesim         36 of 48 random starts failed at 1.0 ns: the testbench
                judged ``rf_gain_valid`` before the first core edge after
                ``rst_n`` fell, where the interface leaves it unknown
routing, lvs,   decap cells placed after routing short their inner M1 to
drc             routed wires (3,003 short markers, 1,602 shorted nets, 48
                M1 and V0 markers beyond a stock block's)
electrical      one constant net: a TIELO into an INVx1 in the lane 0 DC
                remover drives 46 gate inputs at 424 ps against 320; repair
                skips constant nets
ir              error: the feed points of the configuration lay on the
                other rail's M9 straps
==============  ==========================================================

The testbench now starts judging at the first core edge with ``rst_n`` low
(gate-level simulation then passed on all 24 items). The ECO replaces a gate
behind a tie cell with one tie cell a load, and fills the routed block with
plain filler cells. The feed points are now written from the database by
``scripts/power_sources.tcl``, and ``signoff run --only power,ir`` with them
on the same database read 1.92% on VDD (at an SRAM in the north-east
corner) and 1.10% on VSS, against 3%.
