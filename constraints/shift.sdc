source /opt/signoff/sdc.tcl

# clocks
# Scan shift runs every clock at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

foreach port {0 1 2 3} {
  create_clock -name rxclk$port -period 10000 [get_ports rxclk$port]
  set_clock_uncertainty -setup 50 [get_clocks rxclk$port]
  set_clock_uncertainty -hold 10 [get_clocks rxclk$port]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins and resets
# Shift holds test_mode and scan_en high, which opens every clock gate and makes each
# reset_sync follow its pin, and holds every reset inactive.
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_ports {rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan ports
# Chains 0 to 3 shift on rxclk0 to rxclk3 and chains 4 to 15 on core_clk.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set clock [at_mean_arrival [expr {$chain < 4 ? "rxclk$chain" : "core_clk"}]]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -max 3000 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -max 3000 [get_ports "scan_out\[$chain\]"]
}

# functional ports
# The functional pins hold still during shift, but the paths from them stay timed, so they
# keep their functional delays, here all from the mean clock arrival.
foreach port {0 1 2 3} {
  set capture [get_ports "rx${port}_data[*] rx${port}_frame"]
  set_input_delay {*}[at_mean_arrival rxclk$port] -min 300 $capture
  set_input_delay {*}[at_mean_arrival rxclk$port] -max 1320 $capture
}

set core [at_mean_arrival core_clk]
set stream [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -min 0 $stream
set_output_delay {*}$core -max 450 $stream
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_input_delay {*}$core -max 450 [get_ports m_axis_tready]
set_output_delay {*}$core -min 0 [get_ports rf_gain_*]
set_output_delay {*}$core -max 500 [get_ports rf_gain_*]
set_input_delay {*}$core -min 0 [get_ports slot_strobe]
set_input_delay {*}$core -max 400 [get_ports slot_strobe]

# register port
# The requester is asynchronous. It holds cfg_write, cfg_addr and cfg_wdata while cfg_req
# is high, and the core reads them only after cfg_req has passed its synchronizer. The
# requester has no clock here, so the bound is the core_clk period: a request settles within
# one cycle of the synchronizer that qualifies it.
set requests [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_max_delay 1000 -ignore_clock_latency -from $requests
set_false_path -hold -from $requests

# The requester takes cfg_ack through its own synchronizer, and cfg_rdata is held while
# cfg_ack is high. The source is core_clk, so the bound is its period.
set responses [get_ports {cfg_ack cfg_rdata[*]}]
set_max_delay 1000 -ignore_clock_latency -to $responses
set_false_path -hold -to $responses

# port FIFOs
# Shift runs every clock at 10 ns; the crossings keep the functional bounds, which are
# tighter than every source period here (see the functional constraints for each reason).
foreach port {0 1 2 3} {
  set fifo antenna?$port?.fifo

  # The write pointer crosses in Gray code. The bound starts at the clock, since synthesis
  # merges the top Gray bit with the binary count's.
  set from [get_clocks rxclk$port]
  set to [get_cells $fifo/write_pointer_sync/first_stage*]
  set_max_delay 1000 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to

  # A storage word is read two core_clk edges after the synchronized pointer shows it.
  set from [get_clocks rxclk$port]
  set to [get_cells $fifo/rd_data*]
  set_max_delay 1000 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to

  # The read pointer crosses back in Gray code from core_clk, bounded by core_clk's
  # functional period, where it can step every cycle.
  set from [get_clocks core_clk]
  set to [get_cells $fifo/read_pointer_sync/first_stage*]
  set_max_delay 1000 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}
