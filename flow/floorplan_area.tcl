# Measures the cell area that the floorplan holds: the netlist after the scan swap and the
# tie cells' fanout repair, as instances with a signal pin (taps, end caps and fill have
# none). flow/outline.py sizes the outline from these figures.
# Usage: ODB=2_1_floorplan.odb OUT=floorplan_area.txt openroad -exit -no_init floorplan_area.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0.0
set macros 0.0
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
  }
  if {!$signal} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
    if {[string match TIE* [$master getName]]} { incr ties }
  }
}
if {$cells <= 0.0 || $macros <= 0.0} {
  error "floorplan_area: no cells or no macros in $::env(ODB)"
}
set out [open $::env(OUT) w]
puts $out [format "cells %.3f" $cells]
puts $out [format "macros %.3f" $macros]
puts $out "ties $ties"
close $out
puts [format "floorplan holds %.1f um2 of cells (%d ties) and %.1f um2 of macros" $cells $ties $macros]
