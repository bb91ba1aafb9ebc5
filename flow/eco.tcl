source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(RXDFE_FLOW)/report_timing.tcl
source $::env(RXDFE_FLOW)/hold_buffers.tcl
source $::env(RXDFE_FLOW)/ties.tcl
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

# Extraction rewrites the routed wires in memory (it orders each net's wire into a tree):
# on a 20 um window of run r9's block, a detailed route after extract_parasitics, with no
# other edit, found 64 nets whose pins it could not reach and stopped with DRT-0206, where
# the same route without extraction ended clean. The routed block is therefore extracted in
# a separate process before the ECO, and this session reads only the parasitics, so that
# the wires it keeps, routes around and writes are those of the routed database.
proc rxdfe_extract_apart {odb spef} {
  set script $::env(RESULTS_DIR)/5_4_eco_extract.tcl
  set file [open $script w]
  puts $file [list read_db $odb]
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $file [list write_spef $spef]
  close $file
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  exec $openroad -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

rxdfe_extract_apart $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco_before.spef
rxdfe_report_timing eco_before $::env(REPORTS_DIR)/5_4_eco_before.txt

set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set slews [sta::max_slew_violation_count]
set figures [format "setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew violations" $setup $hold $slews]
# fill
# Decap cells placed after routing short their inner M1 to routed wires (1,602 shorts in
# run r9). They are placed before detailed routing (decap.tcl), named decap_<n> and FIRM.
# When the block needs no repair they stay where they are: only the plain filler cells are
# removed, and the routed block is filled again with them. The kit's decap cells are spacer
# cells (LEF CLASS CORE SPACER), which remove_fillers would take as well.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
set block [ord::get_db_block]
proc rxdfe_decaps {block} {
  set decaps [dict create]
  foreach inst [$block getInsts] {
    if {[string match decap_* [$inst getName]]} {
      dict set decaps [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $decaps
}
proc rxdfe_remove_fillers {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" || [string match decap_* [$inst getName]]} continue
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}
proc rxdfe_remove_spacers {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}
set decaps [rxdfe_decaps $block]
# Decap cells kept in place, or the stage fails.
proc rxdfe_check_decaps {block decaps report} {
  set now [rxdfe_decaps $block]
  if {$now ne $decaps} {
    puts $report "eco: FAIL, decap cells removed or moved ([dict size $decaps] before, [dict size $now] after)"
    close $report
    error "eco: decap cells removed or moved"
  }
  puts $report "eco: [dict size $decaps] decap cells kept in place"
}
# Sign-off's extraction read 1.1 ps less hold slack at FF than this one on a scan_in link in
# run r26 (-0.04 ps against +1.1 ps), so hold under 5 ps at FF is repaired here, to 5 ps.
set hold_margin 5.0
if {$setup >= 0 && $hold >= $hold_margin && $slews == 0} {
  rxdfe_remove_fillers $block
  filler_placement $fillers
  global_connect
  rxdfe_check_decaps $block $decaps $report
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts $report "eco: not run, routed $figures"
  puts $report "eco: [rxdfe_hold_line $block [rxdfe_hold_names $block]]"
  close $report
  exit
}
puts $report "eco: run, routed $figures"
exec cp $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb

# cells and nets as routed
proc rxdfe_cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [rxdfe_cell_state $inst]
}

# repair
# Extraction shows slews that the global route's estimate did not (one select net in
# dc_remove reached 426 ps against 320), so the design rules are repaired before timing.
# The margin covers the sign-off extraction, which read 324 ps on block_store nets where
# this one read under 320.
# The decap cells go with the fillers and are placed again after the repair. In run r14 the
# repair's new hold buffers went into the gaps that the decap cells had left, and the
# detailed route left 182 markers there (137 shorts on M1 to M3), all at or beside new cells,
# both incrementally and with every net routed again.
puts $report "eco: [rxdfe_remove_spacers $block] filler and decap cells removed"
set_dont_use $::env(DONT_USE_CELLS)

# constant nets
# Loads behind buffers and inverters on tie cells get shared tie cells of their own, since
# repair skips constant nets. The ties that placement shared stay as they are.
puts $report "eco: [rxdfe_share_ties $block constant_tie_eco 20 32 0]"
global_connect

set hold_before [rxdfe_hold_names $block]
set ::env(SLEW_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) $hold_margin
repair_design_helper
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
puts $report "eco: [rxdfe_hold_line $block $hold_before]"

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [rxdfe_cell_state $inst]} { incr changed }
}
puts $report "eco: $changed cells added, resized, moved or rewired"

# reroute
# Every signal net is routed again around the new placement and its decap cells. An
# incremental route of the changed nets alone stopped with DRT-1231 (a pin without an access
# point, on lanes[1].correction/u_power_detect/u_squares/_2742_/B) in run r14, and new decap
# cells would short the wires that it keeps.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# decap cells again
set route_decaps $::env(REPORTS_DIR)/5_2_decap.txt
file copy -force $route_decaps $route_decaps.route
source $::env(RXDFE_FLOW)/decap.tcl
file rename -force $route_decaps $::env(REPORTS_DIR)/5_4_eco_decap.txt
file rename -force $route_decaps.route $route_decaps
set file [open $::env(REPORTS_DIR)/5_4_eco_decap.txt]
puts $report [string trim [read $file]]
close $file

# Counts the markers of a detailed route's DRC report; a missing report fails.
proc rxdfe_drc_markers {path} {
  set file [open $path]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set markers [rxdfe_drc_markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
puts $report "eco: detailed route left $markers DRC markers"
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
if {$markers > 0} {
  utl::error FLW 742 "eco: the detailed route left $markers DRC markers ($::env(REPORTS_DIR)/5_4_eco_drc.rpt)"
}
