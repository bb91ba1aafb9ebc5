r4: clock trees and repair after the tree
=========================================

``make cts`` built the trees on the placed database of r3c (commit e9148b7 and
the back-end hooks), read the SDC again with the built tree, and repaired
setup and hold at the slow and fast corners. The arrivals below are at SS
without derates, with the clock wire estimated on M5 and placement
parasitics, unless said otherwise.

r4a: the SRAMs hung 450 ps behind their flops
---------------------------------------------

The tree builder treats the 16 clock gates as macro sinks, since each drives
only its SRAM, and gave them a tree of their own::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 16 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 10636 sinks.

Each gate was ``ICGx1_ASAP7_75t_R``, and the SRAM clock pin takes 25 fF, not
the 11.5 fF assumed in the stage budget. The gate alone took 327 ps with
387 ps of output slew::

     1   25.4  386.8  326.7  470.4 ^ .../stream[2].pair[1].memory/gate/icg/GCLK (ICGx1_ASAP7_75t_R)
               290.1    2.6  473.0 ^ .../stream[2].pair[1].memory/macro/clk (fakeram_256x64)

The flops arrived at 347 to 427 ps and the SRAMs at 424 to 473 ps. The
project's clock check, which estimates clock wire at the platform's 51 ohm/um,
read 650 ps of insertion and 252 ps of skew at SS, 187 ps at FF. Repair
nevertheless closed timing (setup +3.9 ps at SS, hold +8.0 ps at FF) with
2,421 hold buffers, most of them on SRAM inputs.

Tree experiments
----------------

Each variant below rebuilt only the tree and moved the gates, without repair.

=====  =====================================================  =============  =============
run    change                                                 flops (ps)     SRAMs (ps)
=====  =====================================================  =============  =============
r4a    LVT buffers, ``ICGx1``, gates on their own tree        347 to 427     424 to 473
e1     ``ICGx5_ASAP7_75t_L``, gate clock moved onto the       313 to 393     341 to 421
       register tree once
e2     as e1 with SLVT buffers                                271 to 347     306 to 388
e3     as e2 with clusters of 30 within 60 um                 272 to 351     312 to 398
e5     as e2 with clusters within 25 um                       269 to 349     300 to 380
e6     as e4 with ``-balance_levels``                         274 to 347     307 to 370
e4     as e2, gate moved twice, aimed at the flops' middle    274 to 347     307 to 370
e7     as e4, three moves                                     271 to 358     306 to 349
e8     as e7, each chosen net drives the gates through a      275 to 349     294 to 388
       buffer of its own
e9     as e8, wire taken at 0.5 ps/um and the estimate        275 to 350     276 to 317
       corrected by the last move's error
=====  =====================================================  =============  =============

SLVT buffers took 40 ps off every arrival. In e7 the gates loaded the tree
nets they joined and delayed the flops below them by up to 11 ps, which the
buffer of e8 removes. The estimate of e8 took the wire from a distant net too
lightly, so the gates kept moving to earlier, farther nets. e9 is the flow
now.

About 110 ps of every arrival is spent before the tree's root, on the 170 um
from the ``core_clk`` pin (x = 59.5 um on the north edge) to the root buffer
at the centre of the sinks. A pin nearer the centre would cut the insertion
by about the same amount less a short wire, which is the main margin left
against the 350 ps limit.
