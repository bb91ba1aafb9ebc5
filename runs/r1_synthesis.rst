r1: first synthesis of the full RTL
===================================

The first synthesis of ``rxdfe`` with ``NUM_LANES = 2`` ran with hierarchy kept,
no adder map, ``SYNTH_ARGS = -noabc``, the speed script and ``ASAP7_USE_VT =
LVT RVT SLVT`` at the slow corner. Yosys first stopped on the NCO quarter-wave
table, which it infers as a 7,680-bit memory::

  Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The table is a ROM that maps to gates, so ``SYNTH_MEMORY_MAX_BITS`` is 8192.

Result
------

=========================================  ==================
figure                                     value
=========================================  ==================
cells, all                                 124,644
logic cells, buffers and ties aside        111,737
buffers                                    12,806
standard-cell area                         16,135 um2
flops (``DFFHQNx1``, to be scanned)        10,667
flops with an asynchronous clear           138
SLVT share of cells                        42.8%
=========================================  ==================

The design is 2.2 times the planned standard-cell area (7,300 um2) and the
planned 50,000 instances, but within the 1.5 times 100,000 cells that the
limits allow. The largest units are ``freq_loop`` (10,772 cells),
``iq_correct`` (7,522 cells a lane without its adders) and the two ``bfp``
(4,933 each).

Decision
--------

ABC mapped 42.8% of the cells to SLVT, over the 35% that the specification
allows. Synthesis now runs with ``*_ASAP7_75t_SL`` among its don't-use cells,
and SLVT is left to timing repair (run r2: 53.3% LVT, 46.7% RVT, no SLVT out
of synthesis, 1.2% SLVT after placement repair).

The floorplan of this run then stopped at macro placement::

  [ERROR STA-0560] set_false_path -from missing value.
  Error: 2_1_floorplan.sdc, 550 STA-0560

The scan swap replaces each flop by a new instance, and the exceptions that
named the FIFO storage and read registers lost their objects, so the stage's
``write_sdc`` wrote them empty. The swap script now writes the stage's
database itself and passes the source SDC on, which the next stages read
against the scan flops.
