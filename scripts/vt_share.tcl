set slvt_limit 35.0
set aspect_limit 1.3
set start_utilization 53.0
set hold_buffer_limit 2400
set misses 0

proc judge {condition message} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr misses
  }
}

# Returns the standard cells of a block, as instances with a signal pin (taps and fill have
# none), and the summed area of those cells and of the macros in um2.
proc cells_and_area {block} {
  set dbu [$block getDefUnits]
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![$master isBlock]} { lappend cells $master }
  }
  list $cells $area
}

proc core_area {block} {
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  expr {[$core dx] * double([$core dy]) / $dbu / $dbu}
}

read_db $::env(ODB)
set block [ord::get_db_block]
lassign [cells_and_area $block] masters area

# threshold voltage share
set flavors [dict create L 0 R 0 SL 0]
foreach master $masters {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    error "[$master getName] is of no known flavor"
  }
  dict incr flavors $flavor
}
set count [llength $masters]
set share [expr {100.0 * [dict get $flavors SL] / $count}]
puts [format "cells: %d, LVT %d, RVT %d, SLVT %d" $count [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL]]
judge {$share <= $slvt_limit} [format "SLVT share %.1f%% of cells (at most %.0f%%)" $share $slvt_limit]

# hold buffers
# Hold repair names its buffers hold<N> in every stage that repairs hold.
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} { incr hold_buffers }
}
judge {$hold_buffers <= $hold_buffer_limit} [format "hold buffers %d (at most %d)" $hold_buffers $hold_buffer_limit]

# outline
judge {[[$block getDieAreaPolygon] isRect]} "die outline rectangular"
set core [$block getCoreArea]
set aspect [expr {max([$core dy] / double([$core dx]), [$core dx] / double([$core dy]))}]
judge {$aspect <= $aspect_limit} [format "core %.3f x %.3f um, aspect ratio %.3f (at most %.1f)" \
  [expr {[$core dx] / double([$block getDefUnits])}] [expr {[$core dy] / double([$block getDefUnits])}] \
  $aspect $aspect_limit]

# utilization
# The starting utilization is judged on the floorplan's database, since cells grow in every
# later stage. This database's own figure is reported.
puts [format "utilization of this database: %.1f%%" [expr {100.0 * $area / [core_area $block]}]]
if {![info exists ::env(FLOORPLAN_ODB)]} {
  puts "FAIL: no FLOORPLAN_ODB given, so the starting utilization is not measured"
  incr misses
} else {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $::env(FLOORPLAN_ODB)
  set floorplan_block [[$floorplan getChip] getBlock]
  set utilization [expr {100.0 * [lindex [cells_and_area $floorplan_block] 1] / [core_area $floorplan_block]}]
  # The outline rounds the core up to the next site column at its height (Floorplan, Outline),
  # so the figure lies at most 53% and below it by at most 53% of one column's share of the
  # core. 0.0005 points above allow for the printed area figures' rounding.
  set core [$floorplan_block getCoreArea]
  set site [expr {0.054 * [$floorplan_block getDefUnits]}]
  set tolerance [expr {$start_utilization * $site / [$core dx]}]
  judge {$utilization <= $start_utilization + 0.0005 && $utilization >= $start_utilization - $tolerance} \
    [format "starting utilization %.3f%% (%.0f%%, at most %.3f points below for the rounding)" \
    $utilization $start_utilization $tolerance]
}

if {$misses} {
  puts "vt share and outline: $misses failures"
  exit 1
}
puts "vt share and outline: pass"
