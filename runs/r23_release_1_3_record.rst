Run r23: release 1.3's record renewed from its released database
================================================================

Release 1.3's rows of ``runs/signoff.csv`` had come from the ``--record`` run
before the timing stage's one slew swap, on a database that sign-off then
failed. Run r23 renews them from the released database of run r22.

What was run
------------

``signoff run signoff/rxdfe_eco_counters.toml --record -j 10`` on commit
24e238c (release 1.3's sources and configuration) with run r22's final
database, ECO netlist and patched sources in ``build/eco_counters``. The lock
now holds release 1.3's merged testbench, which differs from the unpatched
``tb/`` of commit 24e238c, so the lock check failed there and every other
check ran::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 17 locked files are missing or changed: tb/rxdfe_tb.sv, tb/rxdfe_tb_tests.svh
    PASS  bench        19 of 19 items passed, 104 s
    PASS  slack        42 of 42 items passed, 1461 s
    PASS  routing      6 of 6 items passed, 2055 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: bench_throughput_msps=983.03 bench_agc_latency_cycles=16 synth_cells=1.3006e+05 die_area_um2=56280 core_area_um2=54674 cell_area_um2=17444 wire_length_um=5.42e+05 power_mw=76.868 period_ns=1 setup_slack_ns=0.005759 hold_slack_ns=0.008161 timed_endpoints=51248 exceptions=27 excepted_endpoints=3536 max_delays_ns=1
    SIGNOFF FAIL rxdfe-eco_counters (not signed off): 28 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults, record

Result
------

The 15 figures written equal the earlier rows byte for byte, so
``runs/signoff.csv`` is unchanged. The slew swap moved none of the recorded
figures at their printed precision, and release 1.3's rows now stand for its
released database.
