name,figure,value
rxdfe,bench_agc_latency_cycles,16
rxdfe,bench_throughput_msps,983.032
rxdfe,cell_area_um2,17442.5
rxdfe,core_area_um2,54110.5
rxdfe,die_area_um2,55706.6
rxdfe,excepted_endpoints,2766
rxdfe,exceptions,27
rxdfe,hold_slack_ns,0.009485
rxdfe,max_delays_ns,3.0345
rxdfe,period_ns,1
rxdfe,power_mw,77.0801
rxdfe,setup_slack_ns,0.033522
rxdfe,synth_cells,129150
rxdfe,timed_endpoints,51247
rxdfe,wire_length_um,501386
