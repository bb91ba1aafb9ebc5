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
# fill
# Decap cells placed after routing short their inner M1 to routed wires (1,602 shorts in
# run r9), so the routed block is filled with plain filler cells alone.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
if {$setup >= 0 && $hold >= 0 && $slews == 0} {
  remove_fillers
  filler_placement $fillers
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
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

# constant nets
# Synthesis left inverters and buffers behind tie cells, and repair skips constant nets, so
# one INVx1 drove 46 gate inputs at 424 ps. Each such gate is removed, and every load
# gets a tie cell of its own beside it.
set database [$block getDataBase]
set tie_cells [dict create 0 [$database findMaster TIELOx1_ASAP7_75t_L] 1 [$database findMaster TIEHIx1_ASAP7_75t_L]]
set constant_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^(INV|BUF)} [[$inst getMaster] getName] kind]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
  foreach iterm [$input getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
      lappend constant_gates [list $inst $kind $input [string match TIEHI* [[$driver getMaster] getName]]]
    }
  }
}
set replaced 0
set ties 0
foreach entry $constant_gates {
  lassign $entry inst kind input high
  set value [expr {$high ^ ($kind eq "INV")}]
  set tie_master [dict get $tie_cells $value]
  set tie_pin [expr {$value ? "H" : "L"}]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  odb::dbInst_destroy $inst
  if {[llength [$input getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
    odb::dbNet_destroy $input
  }
  foreach load $loads {
    set tie [odb::dbInst_create $block $tie_master constant_tie_$ties]
    $tie setLocation {*}[[$load getInst] getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block constant_tie_${ties}_net]
    $load disconnect
    $load connect $net
    [$tie findITerm $tie_pin] connect $net
    incr ties
  }
  odb::dbNet_destroy $output
  incr replaced
}
global_connect
puts $report "eco: $replaced gates behind tie cells replaced by $ties tie cells, one a load"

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
filler_placement $fillers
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
