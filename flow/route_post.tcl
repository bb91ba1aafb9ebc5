source $::env(RXDFE_FLOW)/report_timing.tcl
rxdfe_report_timing grt $::env(REPORTS_DIR)/5_1_grt_timing.txt
set file [open $::env(REPORTS_DIR)/5_1_grt_timing.txt a]
puts $file [rxdfe_hold_line [ord::get_db_block] $::rxdfe_hold_before]
close $file
