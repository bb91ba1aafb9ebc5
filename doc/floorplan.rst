Floorplan
=========

The floorplan follows the data flow from west to east. The antenna ports enter
on the west edge, where each port's capture column sits against its pins. The
two correction lanes fill the west part of the core, lane 0 in the south and
lane 1 in the north. Each lane's eight SRAMs form a bank at the east edge, and
the output stream leaves the east edge through the band between the two banks.

Coordinates are in micrometres from the lower left corner of the die, as in
the flow's scripts and reports. The figures come from run r3c (commit
e9148b7), the first synthesis and placement through the project Makefile,
unless a table names another source. ``flow/outline.py`` derives the outline
from the synthesis report by the rule below, and ``flow/macros.tcl`` and
``flow/pins.tcl`` place the SRAMs and pins from that outline. Figures marked
as estimates rest on the SRAM's typical-only model or wait for a later check.

Size
----

The plan's first estimate was 7,300 um2 of standard cells and 50,000 instances.
In run r3c the synthesized design has 109,823 logic cells (buffers and ties
aside) and 16,557 um2 of standard cells, 2.2 times the estimate in cells and
2.3 times in area. The flop count grew less, to 12,146 from the 11,200
estimated. Most of the growth is in the lane arithmetic, whose multipliers sum
their partial products in carry-save adders, in ``freq_loop``, and in the
per-stream state and its selects that every lane unit keeps for four streams.

======================================  ===========
unit (run r3c, synthesis)               area (um2)
======================================  ===========
``iq_correct``, both lanes              4,922
``nco_derotate``, both lanes            3,054
``digital_gain``, both lanes            1,540
``power_detect``, both lanes            1,363
``bfp``, both lanes                     1,278
``freq_loop``                           1,100
``cdc_fifo``, four ports                1,092
``dc_remove``, both lanes               638
``agc``                                 565
``cfg_port``                            496
``lane`` arbiter and staging, both      292
``rx_capture``, four ports              103
``stream_out``                          85
reset synchronizers and top level       30
standard cells                          16,557
======================================  ===========

The partial products and carry-save adders of the lane multipliers take
7,236 um2 of this, 44% of the standard-cell area.

The core is sized for 53% utilization of the cells that the floorplan holds.
A first floorplan is built in an outline estimated from synthesis (every flop
counted as its scan flop, every SRAM at its LEF outline). Its database is
measured (``flow/floorplan_area.tcl``): it holds the scan flops, the
synchronizer flops that stay unscanned and the changes of the floorplan's
repair. The outline is sized again from that area (``flow/outline.py``) and
the floorplan is built anew in it. The floorplan keeps the tie cells of
synthesis. They are shared among the constant loads after global placement
(see Tie cells below), so no cell is added between sizing and the floorplan.
Run r11 still gave each constant load a tie cell in the floorplan, 7,055 in
all, and counted them in the first floorplan's area.

The table below is written by ``flow/outline.py`` with the second pass of a
run and put here by ``make outline-doc OUTLINE_RUN=NAME``.
``flow/outline.py --area CELLS`` gives the same derivation for any cell area.

.. begin generated outline

Written by ``flow/outline.py`` for run r30.

==========================================  ====================  ========================================================
item                                        value                 rule or source
==========================================  ====================  ========================================================
standard cells at synthesis                 11,300 um2            synthesis report
scan swap, 11,933 flops                     870 um2               SDFHx1 over DFFHQNx1, 0.0729 um2 each
changes at the floorplan                    -8 um2                first floorplan less the above
cells the floorplan holds, 35 of them ties  12,162 um2            first floorplan
16 fakeram_256x64 (16.72 x 42.0 um)         11,236 um2            LEF outline
core area                                   44,146 um2            cells and SRAMs at 53%
core height                                 224.640 um            sqrt(core area x 1.125) = 222.86 um, up to 2.16 um steps
core width                                  196.560 um            core area over height, up to 0.054 um sites
die                                         199.152 x 228.960 um  core and 1.296 um west and east, 2.16 um south and north
die area                                    45,598 um2
aspect ratio                                1.143                 at most 1.3
starting utilization                        52.989%               at most 53%, at most 0.015 points below
band between the banks                      52.608 um             at least 20.0 um
north bank's west edge with halo            101.896 um            east of the north pins (78.6 um)
==========================================  ====================  ========================================================

.. end generated outline

The height is set first. The planned aspect ratio of 1.125 gives
sqrt(44,146 x 1.125) = 222.86 um, which is rounded up to a multiple of 2.16 um
(eight rows and 45 M4 tracks) so that the SRAMs of the north bank, flush with
the north edge, keep their M4 pins on track. This gives 224.640 um. The two
banks and a 20 um output band would need only 2 x 86.016 + 20 = 192.0 um, so
the cell area sets the height. The width is the area over the height, rounded
up to the 0.054 um site, which gives 196.560 um (3,640 sites). The die adds 24
sites (1.296 um) on the west and east sides and 2.16 um on the south and north
sides: 199.152 x 228.960 um, 45,598 um2 (run r30), under the specification's
56,500 um2.
Release 1.2 and 1.3 (run r11's outline) had a core of 220.104 x 248.400 um
and a die of 222.696 x 252.720 um (56,280 um2), sized for 17,737 um2 of cells.

Rounding. Because the width is derived from the area at the rounded height,
height rounding does not move the utilization; only the width's rounding to
the next site does. It adds less than one site column, 0.054 um x 224.640 um =
12.1 um2, to the 44,146 um2 core, so the utilization lies at most at 53% and
below it by at most 53% x 0.054 / 196.560 = 0.015 points. The own check
(``scripts/vt_share.tcl``) holds the floorplan's figure to that band, and
fails on a floorplan with the tie cells of an outline sized without them
(``make vt-share-bad``). Before this sizing the ties came after the outline,
and run r10 started at 53.54%.

=================================  ==============================  ==================
figure                             value                           source
=================================  ==============================  ==================
core                               1.296, 2.160 to 197.856,        run r30
                                   226.800 (196.560 x 224.640)
die                                0, 0 to 199.152, 228.960        run r30
aspect ratio                       1.143 (at most 1.3)             run r30
utilization at the start           52.989% (53%, at most 0.015     run r30
                                   points below)
free area for cells                32,919 um2                      core less SRAMs
cell area at sign-off              12,541 um2                      run r30 sign-off
SLVT share of final cells          2.4% (at most 35%)              run r30
=================================  ==============================  ==================

At the start the synthesized cells and the scan growth (12,170 um2) take 37.0%
of the free area. The sign-off tool's ASAP7 notes report cell area growing by
8 to 24% from the scan netlist to routing. Release 2.1 grew by 3.0%, from
12,170 um2 after the scan swap to 12,541 um2 at sign-off (run r30), because
it met timing at placement and needed few repairs.

Macro banks
-----------

Each bank holds one lane's eight SRAMs as four columns of two, flush with the
east edge. The south bank serves lane 0 (streams 0 to 3) and sits in the
south-east corner, and the north bank serves lane 1 (streams 4 to 7) in the
north-east corner. Each column holds one stream's ping-pong pair with the first
SRAM of the pair at the bottom.

The SRAM pins all lie on the west edge on M4. The columns therefore form two
facing pairs. The west column of a pair is mirrored so that its pins face east,
the east column is not, and the pair's pins face a 14 um channel between them.
The pairs stand back to back, pinless edge against pinless edge.

===========  ===================  ===========  ====================================
column       x (um), run r3c      orientation  contents
===========  ===================  ===========  ====================================
1            124.252 to 140.972   MY           one stream's pair, pins east
channel      140.972 to 154.972                staging and capture for columns 1, 2
2            154.972 to 171.692   R0           one stream's pair, pins west
3            171.692 to 188.412   MY           one stream's pair, pins east
channel      188.412 to 202.412                staging and capture for columns 3, 4
4            202.412 to 219.132   R0           one stream's pair, pins west
===========  ===================  ===========  ====================================

A bank is 4 x 16.72 + 2 x 14 = 94.88 um wide, so its west edge lies at
219.132 - 94.88 = 124.252 um. It is 2 x 42.0 + 2.016 = 86.016 um tall, where
the gap of 2.016 um in each column puts the upper SRAM 44.016 um (917 M4
tracks) above the lower one. The south bank spans y = 2.160 to 88.176 and the
north bank y = 164.544 to 250.560. Rows stop 1.08 um short of every SRAM, and
a placement blockage over the same ring keeps global placement out of it. Run
r3c has no row and no cell inside that keep-out.

Each channel (14.000 x 86.016 um, 1,204 um2) holds the write staging and read
capture flops of its four SRAMs and the hold buffers on the SRAM inputs, which
the SRAM's Liberty needs for its 50 ps of hold at every corner. The placer also
puts some ``bfp`` and ``digital_gain`` logic there. The SRAMs obstruct M1 to
M4, so signals between the lanes and the channels cross the banks on M5 to M7.
The channels of run r3c, counting each cell by its centre, are:

=========  ===================  ==========  =====  =====
channel    x (um)               cells       flops  share
                                (um2)
=========  ===================  ==========  =====  =====
south 1    140.972 to 154.972   444         247    37%
south 2    188.412 to 202.412   233         195    19%
north 1    140.972 to 154.972   345         332    29%
north 2    188.412 to 202.412   166         182    14%
=========  ===================  ==========  =====  =====

Band between the banks
----------------------

The banks leave 164.544 - 88.176 = 76.368 um between them, far more than the
20 um that the plan kept for ``stream_out``, because the cell area and not the
bank stack sets the height. The AXI4-Stream pins lie at mid-height on the east
edge, inside the band and 28.68 um clear of either bank. ``stream_out`` sits at
the east end of the band beside its pins, and the rest of the band is open to
the lanes. In run r3c the band east of x = 124.252 um (94.88 x 76.368 um,
7,246 um2) held 2,404 um2 of cells, counted as for the channels. Of these,
1,231 um2 are lane 1's ``nco_derotate``, 569 um2 the two ``bfp``, 389 um2
lane 1's ``digital_gain`` and 92 um2 ``stream_out``, which lies between
x = 187 and 218 um.

Placement of the units
----------------------

The flow sets no placement regions. Global placement arranged the units of run
r3c as follows, each given by the centre of its placed cell area.

=================================  ===========  ====================
unit                               area (um2)   centre (x, y in um)
=================================  ===========  ====================
lane 0 (``lane`` and its units)    5,759        80, 89
lane 1 (``lane`` and its units)    5,746        94, 150
``bfp``, lane 0                    693          175, 84
``bfp``, lane 1                    696          174, 179
``freq_loop``                      1,123        62, 230
``agc``                            615          74, 169
``cfg_port``                       477          64, 209
``cdc_fifo``, each port            288          11 to 18, 76 to 197
``stream_out``                     92           200, 126
=================================  ===========  ====================

The two lanes meet at mid-height. ``freq_loop`` and ``cfg_port`` lie in the
north-west below the register port's pins, and ``agc`` between them and
lane 1. The gain word register (the ``rf_gain_*`` flops of ``agc``) lies at
x = 48 to 65 and y = 181 to 196 um, 60 to 90 um of wire from its pins, and the
``slot_strobe`` register 83 um from its pin. The gain word register is the
last stage of the gain-control latency, and paths from ``agc`` to it are
registered at both ends (see the stage budget in :doc:`clocking`).

Tie cells
---------

Synthesis leaves one tie cell of each value in each module. After global
placement, ``flow/ties.tcl`` removes the buffers and inverters behind tie
cells and ties every constant load again. The loads of one value are gathered
in squares of 10 um, and each square gets one tie cell at the centroid of its
loads, so no load lies more than 20 um (Manhattan) from its tie cell. A square
with more than 32 loads gets several tie cells, each for a strip of its loads.
The stage prints the count (``3_3_ties.txt``). On release 1.2's placement, the
same rule ties the 13,968 constant loads with 616 cells where the fanout
repair had placed 7,039. The routed ECO ties the loads of any gate left behind
a tie cell in the same way and keeps the other tie cells.

Antenna capture
---------------

Each antenna lane (12 data bits and the frame bit) is one port buffer and one
capture flop, side by side at the west end of the row that holds the lane's
pin, within 5 um of the pin. Both are placed by script after global placement
and fixed. The port buffer, the lane's nets and the clock buffer are kept from
repair, and the capture flop is not, so that repair can still buffer the scan
path into it. One clock buffer in the row of ``rxclkP`` clocks the port's 13
capture flops. The rest of the port's domain (deframer, sample index, FIFO
write side and storage) is placed just east of the column, and in run r3c the
centres of the four FIFOs lie between x = 11 and 18 um. The capture band that
this arrangement must hold is defined in :doc:`clocking`.

Pins
----

West and east pins are on M4, north and south pins on M5. West and east pins
move with the core height, north and south pins keep their x. The positions
below are those of run r3c. Each group starts on the track of its layer
nearest to that position, and every pitch is a whole number of tracks, so
each pin is centred on a routing track of its layer (M4 tracks at
y = 0.012 + 0.048k um, M5 tracks at x = 0.012 + 0.048k um). A group moves by
at most half a track (0.024 um). Release 1.2's pins lay off the tracks,
and the router reported each port (``DRT-0421``, ``DRT-0422``).

=====  ======================================  ========================================  ==========
edge   group                                   position (um)                             pitch (um)
=====  ======================================  ========================================  ==========
west   port 0                                  centred at y = 29.76                      0.576
west   port 1                                  centred at y = 84.96                      0.576
west   port 2                                  centred at y = 167.76                     0.576
west   port 3                                  centred at y = 222.96                     0.576
east   ``m_axis_*`` (67 pins)                  y = 116.856 to 135.864, centre 126.36     0.288
north  register port (75 pins)                 x = 8.10 to 57.83                         0.672
north  ``core_clk``, ``rst_n``                 x = 59.52, 60.48                          0.96
north  gain port, ``slot_strobe`` (25 pins)    x = 62.40 to 78.53                        0.672
south  ``test_mode``, ``scan_en``, scan pins   x = 10.08 to 41.76                        0.96
=====  ======================================  ========================================  ==========

Each antenna group has 15 pins from south to north: ``rxP_data[0]`` to
``rxP_data[5]``, ``rxP_frame``, ``rxclkP``, ``rxP_rst_n``, ``rxP_data[6]`` to
``rxP_data[11]``. ``rxclkP`` is the eighth pin, at the group's centre, and the
group spans 8.064 um. The centres lie at 1/9, 3/9, 6/9 and 8/9 of the core
height, so that each lane's two ports lie in its half of the core. The pitch is
12 M4 tracks, which puts every pin in a row of its own. The east group is
``m_axis_tdata[0]`` to ``[63]``, then ``m_axis_tlast``, ``m_axis_tvalid`` and
``m_axis_tready``. The south pins are ``test_mode``, ``scan_en``, then
``scan_in`` and ``scan_out`` of each chain in turn. All north and south pins
lie west of x = 79 um, well clear of the banks.

Each signal pin is a rectangle 0.024 um wide and 0.192 um long, which lies
inside the die with one end on its edge. Its area of 0.0046 um2 is over the
minimum area of M4 and M5 in the kit's technology LEF (0.002 um2). The flow
places each pin by its centre, so the centre stands 0.096 um inside the edge.
Up to release 2.0 (run r25) the centre stood on the edge, and every pin
reached 0.096 um past the die, which an abstract must not do.

The floorplan stage fails if any pin centre lies off its layer's tracks, or if
any pin shape reaches outside the die, has no end on the west or east edge
(M4) or the south or north edge (M5), or is under its layer's minimum area
(``scripts/check_pins.tcl``, also run by ``make check-pins``).
``make check-pins-bad`` shows the check failing on two copies of the
floorplan, one with ``rx1_data[5]`` moved half a track and one with
``m_axis_tvalid`` across the east edge, ``scan_en`` 0.5 um off the south edge
and ``rx3_frame`` cut to 0.072 um.

Power grid
----------

=====================  ==================================  ===========================
layer                  straps                              role
=====================  ==================================  ===========================
M1, M2                 cell rails at 0.54 um               kit's rails
M5, M6                 0.12 and 0.288 um at 5.4 um         kit's mesh
M5 over each SRAM      0.12 um at 2.7 um                   reach the SRAM's M4 rails
M7                     0.544 um at 10.8 um                 down from M8
M8, M9                 1.6 um, a pair every 12.8 um        from the supply pins
=====================  ==================================  ===========================

The supply pins are the M9 straps. The bumps above the block are 16 um pads at
a 50 um pitch for each rail, VDD and VSS interleaved. Each pad is given to
sign-off as feed points over its footprint on the M9 straps, four points 4 um
apart along each strap of its rail. Since a 16 um pad is wider than the strap
pitch plus a strap (12.8 + 1.6 um), every pad covers at least one M9 strap of
its own rail. The r3c core holds 20 pads of each rail, at y = 25 to 225 um in
steps of 50 um, with VDD at x = 25, 75, 125 and 175 um and VSS at x = 50, 100,
150 and 200 um. The pad positions are the chip's (see :doc:`integration`).

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

=========================================================  ========  ==========
item                                                       mW        status
=========================================================  ========  ==========
SRAM adder in sign-off, 16 x 2 mW                          32.0      limit
SRAM clock, 8 streams x 122.88 M accesses/s x 2.69 pJ      2.6       estimate
SRAM leakage, 16 x 0.129 mW                                2.1       estimate
logic, 30 mW x 16,557 / 7,300 um2                          68        estimate
total                                                      105
=========================================================  ========  ==========

Each stream writes one SRAM word for every two samples and reads one word for
every beat, 122.88 M accesses a second in all. The SRAM's Liberty gives
1.345 pJ for each clock edge, and its clock is gated by the access enable. The
SRAM figures rest on a typical-only model. The plan's 30 mW of logic was
estimated for 7,300 um2 of cells, and it is scaled here with the synthesized
area of run r3c until the power check on the workload replaces it. 105 mW over
the r3c core's 0.0541 mm2 is 1.9 W/mm2, the plan's density, since the logic
and the core grew together.

The 3% static drop of each rail is this level's whole share, measured from the
bump pads down. It is 21 mV at the 0.7 V of the typical corner, where sign-off
takes power and drop by default. It is split as 2.3% (16.1 mV) for M7 to M9 and
0.7% (4.9 mV) for M1 to M6. Each rail carries about 150 mA, about 7.5 mA for
each of its 20 pads over the core.

The sign-off tool's ASAP7 notes give 1.3% on M7 to M9 at 1.6 W/mm2 with feed
points under 16 um pads at this pitch, and 0.2% for a block's own grid. Scaled
to 1.9 W/mm2, these are 1.6% and 0.24%, within their shares (estimate). With
free-running SRAM clocks (2.69 mW for each SRAM in place of the gated 2.6 mW in
all) the density would be 2.7 W/mm2 and the drop on M7 to M9 about 2.2%,
leaving 0.1% of its share, so the gated SRAM clocks remain part of the drop
budget. Sign-off's ir check, with the pads as sources, replaces these figures.

Routing layers
--------------

Signals and clocks route on M1 to M7. M8 and M9 carry only the supply. The
SRAMs leave M5 to M7 free over the banks, and the clock trees use M5 wire
(see :doc:`clocking`).

Open estimates
--------------

=================================  ==========================================
estimate                           replaced by
=================================  ==========================================
cell area after the clock tree     the routed run
channel and band occupancy         the routed run
logic power, power density         sign-off's power check on the workload
static drop                        sign-off's ir check
=================================  ==========================================
