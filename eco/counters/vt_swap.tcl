# last setup fix of the routed ECO
# A new cell on a path that misses setup at SS takes the SLVT cell of the same footprint, which
# needs no new routing. Cells of release 1.2 are never swapped. The parasitics are extracted in
# a process of its own, as before the ECO of release 1.2.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_counters.txt a]

set script $::env(RESULTS_DIR)/5_7_eco_extract.tcl
set file [open $script w]
puts $file [list read_db $::env(RESULTS_DIR)/5_route.odb]
puts $file "define_process_corner -ext_model_index 0 X"
puts $file [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $file [list write_spef $::env(RESULTS_DIR)/5_7_eco.spef]
close $file
exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_7_eco.spef
}
set_propagated_clock [all_clocks]

# cells of release 1.2
set release [odb::dbDatabase_create]
odb::read_db $release $::env(RESULTS_DIR)/release_1_2.odb
set old_cells [dict create]
foreach inst [[[$release getChip] getBlock] getInsts] { dict set old_cells [$inst getName] 1 }
odb::dbDatabase_destroy $release

proc worst {scene kind} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]
}

set database [ord::get_db]
set swapped 0
set before [worst slow max]
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  set found 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL"} continue
      set inst [$pin getInst]
      if {[dict exists $old_cells [$inst getName]]} continue
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL faster]} continue
      set master [$database findMaster $faster]
      if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} continue
      replace_cell [get_cells [$inst getName]] $faster
      incr swapped
      incr found
    }
  }
  if {!$found} break
}
# Repair skips nets that case analysis holds constant, such as the test-mode select of the
# reset mux, so a new driver of such a net can miss the slew limit (341 ps in run r22). It
# takes the SLVT cell too.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  return [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text]
}
set slew_swapped 0
for {set round 0} {$round < 3} {incr round} {
  set found 0
  foreach {line name} [slew_violators] {
    set pin [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {$pin eq "NULL"} continue
    foreach iterm [[$pin getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $old_cells [$inst getName]]} continue
      set master_name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_(L|R)$} $master_name _ASAP7_75t_SL faster]} continue
      replace_cell [get_cells [$inst getName]] $faster
      incr slew_swapped
      incr found
    }
  }
  if {!$found} break
}
set line [format "timing: %d new cells swapped to SLVT for setup and %d for slew, %d slew violations left; setup at SS %.1f ps before, %.1f ps after; hold at FF %.1f ps" \
  $swapped $slew_swapped [expr {[llength [slew_violators]] / 2}] $before [worst slow max] [worst fast min]]
puts "eco_counters: $line"
puts $report $line
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
