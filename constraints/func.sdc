source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# antenna port clocks
foreach port {0 1 2 3} {
  create_clock -name rxclk$port -period 2034.5 [get_ports rxclk$port]
  set_clock_uncertainty -setup 50 [get_clocks rxclk$port]
  set_clock_uncertainty -hold 10 [get_clocks rxclk$port]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# Functional operation holds both low. The shift paths into SI stay timed for hold.
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

# antenna ports
# Data, frame and the port reset are timed against the rxclkP pin, so the clock's insertion
# counts. The port reset is released synchronously to rxclkP like the data (Interface,
# Resets), and its release is timed at the reset_sync's first stage.
foreach port {0 1 2 3} {
  set port_inputs [get_ports "rx${port}_data[*] rx${port}_frame rx${port}_rst_n"]
  set_input_delay -clock rxclk$port -min 300 $port_inputs
  set_input_delay -clock rxclk$port -max 1320 $port_inputs
}

# output stream
set core [at_mean_arrival core_clk]
set stream [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -min 0 $stream
set_output_delay {*}$core -max 450 $stream
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_input_delay {*}$core -max 450 [get_ports m_axis_tready]

# gain port and slot strobe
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

# core reset
# rst_n asserts asynchronously and is released through a reset_sync in every domain. It has
# no source clock; the bound is the shortest destination period, core_clk's.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# port FIFOs and port resets
# Each crossing's bound is at most the source clock's period: a value that the source can
# change every cycle must arrive before its next change, or a skew above the period can show
# the destination a value two steps away. Where the destination's period is shorter, the
# bound is that period, so the value is settled one destination cycle after it leaves.
foreach port {0 1 2 3} {
  set fifo antenna?$port?.fifo

  # The write pointer crosses in Gray code from rxclkP (2034.5 ps) to core_clk (1000 ps): the
  # source's period bounds the skew of its bits, and the shorter destination period bounds
  # its arrival. The bound starts at the clock, since synthesis merges the top Gray bit with
  # the binary count's.
  set from [get_clocks rxclk$port]
  set to [get_cells $fifo/write_pointer_sync/first_stage*]
  set_max_delay 1000 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to

  # A storage word is written at the rxclkP edge that steps the write pointer and is read two
  # core_clk edges after the synchronized pointer shows it. Bounded like the pointer, the word
  # has settled before the pointer can be seen.
  set from [get_clocks rxclk$port]
  set to [get_cells $fifo/rd_data*]
  set_max_delay 1000 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to

  # The read pointer crosses back in Gray code from core_clk, where it can step every cycle,
  # so its bound is the source's period, 1000 ps, not the destination's.
  set from [get_clocks core_clk]
  set to [get_cells $fifo/read_pointer_sync/first_stage*]
  set_max_delay 1000 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to

  # The port reset, as released in rxclkP, enters core_clk through its own synchronizer. It is
  # one bit that changes at most once per reset, bounded by the core_clk period so that its
  # release reaches the core's second stage after the two cycles counted (Clocking, Resets).
  set from [get_clocks rxclk$port]
  set to [get_cells antenna?$port?.port_reset_sync_core/first_stage*]
  set_max_delay 1000 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}

# scan ports
# Chains 0 to 3 shift on rxclk0 to rxclk3 and chains 4 to 15 on core_clk.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set clock [at_mean_arrival [expr {$chain < 4 ? "rxclk$chain" : "core_clk"}]]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -max 300 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -max 300 [get_ports "scan_out\[$chain\]"]
}
