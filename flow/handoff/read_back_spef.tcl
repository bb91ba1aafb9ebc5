# OpenSTA reads the logical netlist and the corner's parasitics. Every net that a driver
# carries to a load must be annotated. A driver without a load (the clock tree's dummy loads,
# the unread cfg_wdata[31:24]) has no routed wire and is only counted.
# Plain OpenSTA has no suppress_message, which the library script calls.
if {[info commands suppress_message] eq ""} { proc suppress_message {args} {} }
set corner $::env(CORNER)
source $::env(RXDFE_ROOT)/scripts/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design rxdfe
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated > $::env(REPORT)

set source [open $::env(REPORT)]
set lines [split [read $source] \n]
close $source
set unloaded 0
set loaded {}
set counts {}
foreach line $lines {
  if {[regexp {Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set loads [expr {[llength $net] && $net ne "NULL" ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
  if {$loads} { lappend loaded $name } else { incr unloaded }
}
if {[dict size $counts] != 2} {
  puts "FAIL: no annotation counts in the report"
  exit 1
}
puts "$corner: [dict get $counts unannotated] unannotated drivers, $unloaded of them without a load;\
  [dict get $counts {partially unannotated}] partially annotated"
if {[llength $loaded] || [dict get $counts {partially unannotated}]} {
  puts "spef read back: FAIL, drivers with loads but no parasitics: [join [lrange $loaded 0 9] ", "]"
  exit 1
}
puts "spef read back: pass, every driver with a load annotated at $corner"
