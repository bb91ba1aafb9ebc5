source $::env(RXDFE_FLOW)/report_timing.tcl
rxdfe_report_timing grt $::env(REPORTS_DIR)/5_1_grt_timing.txt
