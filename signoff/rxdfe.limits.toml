kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rxclk0", "rxclk1", "rxclk2", "rxclk3"]
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rxclk0", "rxclk1", "rxclk2", "rxclk3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

[[timing.port]]
name = ["rx0_data*", "rx0_frame", "rx1_data*", "rx1_frame", "rx2_data*", "rx2_frame", "rx3_data*", "rx3_frame"]
modes = ["func"]
input_ns = [0.30, 1.32]
against = "pin"

[[timing.port]]
name = ["rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
modes = ["func"]
input_ns = [0.30, 1.32]
against = "pin"

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tlast", "m_axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["rf_gain_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["slot_strobe"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[goal]]
figure = "bench_throughput_msps"
min = 983.0

[[goal]]
figure = "bench_agc_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 56500
