name,figure,value
rxdfe,bench_agc_latency_cycles,16
rxdfe,bench_throughput_msps,983.032
rxdfe,cell_area_um2,12541.4
rxdfe,core_area_um2,44155.2
rxdfe,die_area_um2,45597.8
rxdfe,excepted_endpoints,3754
rxdfe,exceptions,27
rxdfe,hold_slack_ns,0.003564
rxdfe,max_delays_ns,1
rxdfe,period_ns,1
rxdfe,power_mw,68.3061
rxdfe,setup_slack_ns,0.017885
rxdfe,synth_cells,87067
rxdfe,timed_endpoints,52400
rxdfe,wire_length_um,440611
rxdfe-eco_counters,bench_agc_latency_cycles,16
rxdfe-eco_counters,bench_throughput_msps,983.032
rxdfe-eco_counters,cell_area_um2,17444.2
rxdfe-eco_counters,core_area_um2,54673.8
rxdfe-eco_counters,die_area_um2,56279.7
rxdfe-eco_counters,excepted_endpoints,3536
rxdfe-eco_counters,exceptions,27
rxdfe-eco_counters,hold_slack_ns,0.008161
rxdfe-eco_counters,max_delays_ns,1
rxdfe-eco_counters,period_ns,1
rxdfe-eco_counters,power_mw,76.8684
rxdfe-eco_counters,setup_slack_ns,0.005759
rxdfe-eco_counters,synth_cells,130056
rxdfe-eco_counters,timed_endpoints,51248
rxdfe-eco_counters,wire_length_um,542000
