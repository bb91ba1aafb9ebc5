source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(RXDFE_FLOW)/report_timing.tcl
set_propagated_clock [all_clocks]

# Reads extracted parasitics into both corners.
proc rxdfe_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

rxdfe_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
rxdfe_report_timing eco_before $::env(REPORTS_DIR)/5_4_eco_before.txt

set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set slews [sta::max_slew_violation_count]
set figures [format "setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew violations" $setup $hold $slews]
if {$setup >= 0 && $hold >= 0 && $slews == 0} {
  puts $report "eco: not run, routed $figures"
  close $report
  exit
}
puts $report "eco: run, routed $figures"
exec cp $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb

# cells as routed
proc rxdfe_cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [rxdfe_cell_state $inst]
}

# repair
# Extraction shows slews that the global route's estimate did not (one select net in
# dc_remove reached 426 ps against 320), so the design rules are repaired before timing.
# The margin covers the sign-off extraction, which read 324 ps on block_store nets where
# this one read under 320.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SLEW_MARGIN) 10
repair_design_helper
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [rxdfe_cell_state $inst]} { incr changed }
}
puts $report "eco: $changed cells added, resized, moved or rewired"

# reroute
# Incremental routing of the repaired block failed twice: the first detailed pass ended with
# 2.5 million markers and the router then stopped with DRT-0206 on a net that repair had not
# touched. The placement is kept and every signal net is routed again.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

rxdfe_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
rxdfe_report_timing eco_after $::env(REPORTS_DIR)/5_4_eco_after.txt
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set slews [sta::max_slew_violation_count]
puts $report [format "eco: after repair, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew violations" $setup $hold $slews]
close $report
