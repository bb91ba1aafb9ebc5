sora-rxdfe
==========

sora-rxdfe is the receive digital front end of a multi-carrier handset modem.
Four antenna ports of two carriers each are captured in their own clocks,
corrected for DC offset and IQ imbalance, derotated and gain-controlled in two
correction lanes at 1.0 GHz, and sent to the demodulator as
block-floating-point samples on one 64-bit AXI4-Stream. The RF gain is set
through a gain port whose steps the lanes undo on the sample where they land.
The block is one flat level in ASAP7 with sixteen 256x64 SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   clocking
   verification
   design_review
   integration
