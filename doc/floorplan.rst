Floorplan
=========

The floorplan follows the data flow from west to east. The antenna ports enter
on the west edge, where each port's capture column sits against its pins. The
two correction lanes fill the west half, lane 0 in the south and lane 1 in the
north, with the shared control units in a band between them. Each lane's
eight SRAMs form a bank at the east edge, and the output stream leaves the east
edge through a band between the two banks.

Coordinates are in micrometres from the lower left corner of the core. The die
adds 1.296 um on the west and east sides and 2.16 um on the south and north
sides. Figures marked as estimates rest on the instance estimate of the
specification or on the SRAM's typical-only model. The flow derives the outline
from the first synthesis report by the rule below (``flow/outline.py``), and
the placed and routed runs replace the remaining estimates.

Size
----

The standard-cell area is estimated from the instance count with every flop
already swapped to its scan flop.

=============================================  ===========  ==================
item                                           area (um2)   basis
=============================================  ===========  ==================
11,200 flops as ``SDFHx1`` (0.3645 um2)        4,080        estimate
38,800 other cells at 0.083 um2                3,220        estimate
standard cells                                 7,300        estimate
16 ``fakeram_256x64`` (16.72 x 42.0 um)        11,236       LEF outline
total                                          18,536
core at 53% utilization                        34,974
=============================================  ===========  ==================

The flop count is about 10,000 in core_clk and 300 in each rxclk domain. The
average of the other cells lies between an ``INVx1`` (0.044 um2) and a
``NAND2x1`` (0.087 um2), with the multipliers' XOR and AOI cells above it. The
first synthesis replaces both counts with the mapped areas.

The height is set first, because the two macro banks and the output band stack
on the east edge and need at least 2 x 86.016 + 20 = 192.0 um. The height for
the planned aspect ratio of 1.125 is sqrt(34,974 x 1.125) = 198.4 um, rounded
up to a multiple of 2.16 um (eight rows and 45 M4 tracks) so that the SRAMs of
the north bank, flush with the north edge, keep their M4 pins on track. The
width is the area over the height, rounded up to the 0.054 um site.

=====================  ======================  ==========
figure                 value                   status
=====================  ======================  ==========
core                   176.04 x 198.72 um      estimate
die                    178.63 x 203.04 um      estimate
aspect ratio           1.13 (at most 1.3)      estimate
utilization            53.0%                   estimate
free area for cells    23,750 um2              estimate
=====================  ======================  ==========

The cells take 31% of the free area at the start. The sign-off tool's ASAP7
notes report cell area growing by 8 to 24% from the scan netlist to routing,
which would bring this to 38% and the utilization to 58%.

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
column       x (um)               orientation  contents
===========  ===================  ===========  ====================================
1            81.16 to 97.88       MY           one stream's pair, pins east
channel      97.88 to 111.88                   staging and capture for columns 1, 2
2            111.88 to 128.60     R0           one stream's pair, pins west
3            128.60 to 145.32     MY           one stream's pair, pins east
channel      145.32 to 159.32                  staging and capture for columns 3, 4
4            159.32 to 176.04     R0           one stream's pair, pins west
===========  ===================  ===========  ====================================

A bank is 4 x 16.72 + 2 x 14 = 94.88 um wide. It is
2 x 42.0 + 2.016 = 86.016 um tall, where the gap of 2.016 um in each column
puts the upper SRAM 44.016 um (917 M4 tracks) above the lower one. The south
bank spans y = 0 to 86.016 and the north bank y = 112.704 to 198.72.

Each channel (14 x 86 um, 1,204 um2) holds the write staging and read capture
flops of its four SRAMs, up to about 550 flops or 200 um2 (estimate), and the
hold buffers on the SRAM inputs. The SRAM's Liberty asks 50 ps of hold at every
corner, which takes up to about five buffers an input, or about 110 um2
(estimate). The SRAMs obstruct M1 to M4, so signals between the lanes and the
channels cross the banks on M5 to M7.

Output band and central band
----------------------------

The banks leave 198.72 - 2 x 86.016 = 26.69 um between them. The
``stream_out`` block arbiter and register slice take a 20 um band at mid-height
(y = 89.36 to 109.36) between the banks, with the AXI4-Stream pins on the east
edge inside that band. Both banks' read paths reach it from their channels.

``agc``, ``freq_loop`` and ``cfg_port`` sit in the central band between the
lanes, west of the banks. The gain word register and the ``slot_strobe``
register are placed next to their north pins. The gain word register is the
last stage of the gain-control latency, and paths from ``agc`` to it are
registered at both ends (see the stage budget in :doc:`clocking`).

Antenna capture
---------------

Each antenna lane (12 data bits and the frame bit) is one port buffer and one
capture flop, side by side at the west end of the row that holds the lane's
pin, within 5 um of the pin. Both are placed by script after global placement,
fixed, and kept from repair. One clock buffer in the row of ``rxclkP`` clocks
the port's 13 capture flops. The rest of the port's domain (deframer, sample
index, FIFO write side and storage) is placed just east of the column. The
capture band that this arrangement must hold is defined in :doc:`clocking`.

Pins
----

West and east pins are on M4, north and south pins on M5. All positions are
estimates until the first synthesis fixes the outline. West and east pins move
with the core height, north and south pins keep their x.

=====  ======================================  =====================================  ==========
edge   group                                   position (um)                          pitch (um)
=====  ======================================  =====================================  ==========
west   port 0                                  centred at y = 22.08                   0.576
west   port 1                                  centred at y = 66.24                   0.576
west   port 2                                  centred at y = 132.48                  0.576
west   port 3                                  centred at y = 176.64                  0.576
east   ``m_axis_*`` (67 pins)                  y = 89.86 to 108.86, centre 99.36      0.288
north  register port (75 pins)                 x = 6.80 to 56.53                      0.672
north  ``core_clk``, ``rst_n``                 x = 58.22, 59.18                       0.96
north  gain port, ``slot_strobe`` (25 pins)    x = 61.10 to 77.23                     0.672
south  ``test_mode``, ``scan_en``, scan pins   x = 8.78 to 40.46                      0.96
=====  ======================================  =====================================  ==========

Each antenna group has 15 pins from south to north: ``rxP_data[0]`` to
``rxP_data[5]``, ``rxP_frame``, ``rxclkP``, ``rxP_rst_n``, ``rxP_data[6]`` to
``rxP_data[11]``. ``rxclkP`` is the eighth pin, at the group's centre. The
centres lie at 1/9, 3/9, 6/9 and 8/9 of the core height, so that each lane lies
between its two ports. The pitch is 12 M4 tracks, which puts every pin in a
row of its own. The east group is ``m_axis_tdata[0]`` to ``[63]``, then
``m_axis_tlast``, ``m_axis_tvalid`` and ``m_axis_tready``. The south pins are
``test_mode``, ``scan_en``, then ``scan_in`` and ``scan_out`` of each chain in
turn. All north and south pins lie west of x = 81.16, clear of the banks.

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
sign-off as feed points over its footprint on the M9 straps. Since a 16 um pad
is wider than the strap pitch plus a strap (12.8 + 1.6 um), every pad covers at
least one M9 strap of its own rail. The pad positions are the chip's (see
:doc:`integration`).

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

=========================================================  ========  ==========
item                                                       mW        status
=========================================================  ========  ==========
SRAM adder in sign-off, 16 x 2 mW                          32.0      limit
SRAM clock, 8 streams x 122.88 M accesses/s x 2.69 pJ      2.6       estimate
SRAM leakage, 16 x 0.129 mW                                2.1       estimate
logic                                                      30        estimate
total                                                      67
=========================================================  ========  ==========

Each stream writes one SRAM word for every two samples and reads one word for
every beat, 122.88 M accesses a second in all. The SRAM's Liberty gives
1.345 pJ for each clock edge, and its clock is gated by the access enable. The
SRAM figures rest on a typical-only model, and the logic figure waits for the
power of the workload run. 67 mW over the core's 0.0350 mm2 is 1.9 W/mm2.

The 3% static drop of each rail is this level's whole share, measured from the
bump pads down. It is 21 mV at the 0.7 V of the typical corner, where sign-off
takes power and drop by default. It is split as 2.3% (16.1 mV) for M7 to M9 and
0.7% (4.9 mV) for M1 to M6. Each rail carries about 95 mA, about 6.8 mA for
each of the 14 pads of a rail over the core.

The sign-off tool's ASAP7 notes give 1.3% on M7 to M9 at 1.6 W/mm2 with feed
points under 16 um pads at this pitch, and 0.2% for a block's own grid. Scaled
to 1.9 W/mm2, these are 1.5% and 0.24%, within their shares (estimate). With
free-running SRAM clocks (2.69 mW more per SRAM) the density would be 3.1 W/mm2
and the drop on M7 to M9 about 2.5%, over its share, so the gated SRAM clocks
are part of the drop budget. Sign-off's ir check, with the pads as sources,
replaces these figures.

Routing layers
--------------

Signals and clocks route on M1 to M7. M8 and M9 carry only the supply. The
SRAMs leave M5 to M7 free over the banks, and the clock trees use M5 wire
(see :doc:`clocking`).

Estimates and their sources
---------------------------

=================================  ==========================================
estimate                           replaced by
=================================  ==========================================
cell area, flop count              the first synthesis report
core, die, pin positions           ``flow/outline.py`` on that report
channel occupancy                  the placed run
logic power, power density         sign-off's power check on the workload
static drop                        sign-off's ir check
=================================  ==========================================
