read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Every port's pin shapes are judged against the track grid of their layer: the centre's y
# on a horizontal layer and its x on a vertical one.
set shapes 0
set off {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {![llength $boxes]} {
    lappend unplaced [$bterm getName]
    continue
  }
  foreach box $boxes {
    incr shapes
    set layer [$box getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set twice [expr {[$box yMin] + [$box yMax]}]
      set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
    } else {
      set twice [expr {[$box xMin] + [$box xMax]}]
      set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
    }
    if {$twice % 2 || [lsearch -exact -integer $tracks [expr {$twice / 2}]] < 0} {
      lappend off [format "%s on %s at %.4f um" [$bterm getName] [$layer getName] [expr {$twice / 2.0 / $dbu}]]
    }
  }
}

foreach entry [lrange $off 0 9] { puts "  off track: $entry" }
puts "pins: [llength $off] of $shapes signal pin shapes off their layer's tracks, [llength $unplaced] ports without a pin"
if {!$shapes || [llength $off] || [llength $unplaced]} {
  puts "FAIL: pins on track"
  exit 1
}
puts "pass: pins on track"
