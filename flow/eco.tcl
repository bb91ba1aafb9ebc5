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
if {$setup >= 0 && $hold >= 0} {
  puts $report [format "eco: not run, routed setup WNS %.1f ps at SS and hold WNS %.1f ps at FF" $setup $hold]
  close $report
  exit
}
puts $report [format "eco: run, routed setup WNS %.1f ps at SS and hold WNS %.1f ps at FF" $setup $hold]
exec cp $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb

# The cells as routed, to find what repair adds, resizes or moves.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Nets on added, resized or moved cells lose their wires, so that both routers take them again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "eco: $changed cells added, resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

rxdfe_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
rxdfe_report_timing eco_after $::env(REPORTS_DIR)/5_4_eco_after.txt
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts $report [format "eco: after repair, setup WNS %.1f ps at SS and hold WNS %.1f ps at FF" $setup $hold]
close $report
