r2: first placement with scan flops and timing repair
=====================================================

Synthesis as in r1 with SLVT kept out, then the scripted floorplan (core
216.27 x 246.24 um at 53.0%), scan swap of 10,657 flops, global placement,
scan stitching of 16 chains (4 x 393 rxclk flops, 12 x 757 core_clk flops),
capture columns, repair, detailed placement and ``repair_timing`` at the slow
and fast corners.

Before repair
-------------

After detailed placement the slow corner read -149.9 ps. Two groups of paths
failed::

  Startpoint: registers/iq_mu[4]$_SDFFE_PP1P_
  Endpoint: lanes[1].correction/u_iq_correct/next_real[0][0]$_SDFFCE_PN0P_
  -149.9   slack (VIOLATED)

  Startpoint: antenna[0].fifo/read_binary[3]$_DFFE_PN0P_
  Endpoint: antenna[0].fifo/read_pointer_sync/first_stage[3]$_DFF_PN0_
  -140.4   slack (VIOLATED)

The first is the IQ coefficient update: the clamped ``IQ_MU`` selects a shift
of the 40-bit statistic, which is subtracted and saturated in one cycle,
27 cells deep. The second is a crossing that the constraints missed. Yosys
merges the top bit of the Gray pointer with the top bit of the binary count,
since they are equal, so the synchronizer's bit 3 is fed by ``read_binary[3]``
and not by a ``read_gray`` register, which the exception named. It was timed
as a path between unrelated clocks. The FIFO exceptions now start at the
source clock and end at the synchronizer's first stage (or at the read
register), which holds whatever synthesis merges.

``repair_timing`` then took the coefficient update to within a few picoseconds
(1,281 cells resized, 1,025 of them to a faster Vt, 124 buffers) and inserted
102 hold buffers, most of them on SRAM inputs::

  final |       5 |    1281 |      124 |     57 |   123 |    +0.1% | -140.716 |     -930.7 |     -930.7 |      8 |

Result
------

================================  ============  ============
figure                            before fix    after fix
================================  ============  ============
func, SS setup WNS                -140.7 ps     -6.1 ps
func, SS setup TNS                -930.7 ps     -116.8 ps
func, FF hold WNS                 0.1 ps        0.1 ps
shift, SS setup WNS                             +249.7 ps
shift, FF hold WNS                              +9.2 ps
SLVT share of cells                             1.2%
================================  ============  ============

"After fix" is the same database timed with the corrected SDC. The remaining
misses are the coefficient update (``registers/iq_mu[2]`` to
``lanes[0].correction/u_iq_correct/next_imag[2][3]``, -6.1 ps) and the
statistic accumulation (``lanes[0].correction/stage_stream[9]`` to
``u_iq_correct/total_imag[38]``, -6.0 ps). Both are inside the 50 ps allowed at
placement, but the coefficient update has no margin for the clock tree and
should take the clamped shift from a register of its own. Estimated
parasitics only; the SRAM timing rests on a typical-only model and is an
estimate. Nothing was routed.
