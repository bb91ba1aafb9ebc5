# detailed route of the ECO, in the ECO's own session or, after a pin without an access point,
# in a session of its own from the database saved before the route
set fresh [expr {![info exists block]}]
if {$fresh} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_5_eco_placed.odb 5_5_eco_placed.sdc
  set block [ord::get_db_block]
  proc note {text} {
    puts "eco_counters: $text"
    puts $::report $text
    flush $::report
  }
}
set report [open $::env(REPORTS_DIR)/eco_counters.txt a]

# nets with a pin that an earlier route found without an access point
# The route stops on such a pin (DRT-1231) when it rips up a net that it did not route, and a
# route run again in the same session kept 2,025 markers that it never cleared (run r18). The
# next session starts from the saved database, and those nets lose their wires too.
set reroute_file $::env(RESULTS_DIR)/eco_counters_reroute.txt
if {$fresh && [file exists $reroute_file]} {
  global_route -start_incremental
  set file [open $reroute_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_counters: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  note "route: [llength $names] nets that an earlier session could not finish routed again: [join $names {, }]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_counters.rpt
}

# Counts the markers of a detailed route's report; a missing report fails.
proc drc_markers {path} {
  set file [open $path]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_counters_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_maze $::env(RESULTS_DIR)/maze_eco_counters.log -verbose 1]
# A kept net can also lose the way to one of its pins when the route rips it up (DRT-0206,
# "pin not visited"), and is routed again whole in the next session as well.
if {[catch {detailed_route {*}$drt_args} message]} {
  set log [open $::env(ECO_LOG)]
  set text [read $log]
  close $log
  set file [open $reroute_file a]
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [file tail $pin]] getNet]
    puts $file [$net getName]
    note "route: DRT-1231 on $pin (net [$net getName]); the route stops and runs again in a new session"
  }
  foreach {line name} [regexp -all -line -inline {^Error: (\S+) \d+ pin not visited} $text] {
    if {[$block findNet $name] eq "NULL"} continue
    puts $file $name
    note "route: DRT-0206, net $name has a pin not visited; the route stops and runs again in a new session"
  }
  close $file
  note "route: detailed route stopped ($message)"
  close $report
  exit 3
}
set markers [drc_markers $::env(REPORTS_DIR)/eco_counters_drc.rpt]
note "route: detailed route left $markers DRC markers"

# fill
set filler_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]]} { lappend filler_masters [$master getName] }
  }
}
filler_placement $filler_masters
global_connect
check_placement -verbose
close $report
if {$markers > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_markers.odb
  utl::error FLW 743 "eco_counters: the detailed route left $markers DRC markers"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
