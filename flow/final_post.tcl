# The stock report reads the SPEF once. It is read for each corner, so that fast-corner hold
# sees the extracted wires too.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(RXDFE_FLOW)/report_timing.tcl
rxdfe_report_timing final $::env(REPORTS_DIR)/6_final_timing.txt
