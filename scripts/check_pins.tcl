read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc rectangle {box} {
  global dbu
  format "(%.3f %.3f) (%.3f %.3f) um" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($dbu)}
  }]
}

# Every port's pin shapes are judged against the track grid of their layer: the centre's y
# on a horizontal layer and its x on a vertical one. Each shape must also lie inside the
# die with its end on the west or east edge (horizontal layer) or on the south or north
# edge (vertical layer), and hold its layer's minimum area.
set shapes 0
set off {}
set outside {}
set detached {}
set small {}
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
    set shape "[$bterm getName] on [$layer getName] at [rectangle $box]"

    # track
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

    # die edge
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend outside $shape
    } elseif {[$layer getDirection] eq "HORIZONTAL" ? \
        [$box xMin] != [$die xMin] && [$box xMax] != [$die xMax] : \
        [$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
      lappend detached $shape
    }

    # minimum area
    if {[$layer hasArea] && [$box getDX] * [$box getDY] < round([$layer getArea] * $dbu * $dbu)} {
      lappend small $shape
    }
  }
}

foreach entry [lrange $off 0 9] { puts "  off track: $entry" }
foreach entry [lrange $outside 0 9] { puts "  outside the die: $entry" }
foreach entry [lrange $detached 0 9] { puts "  off the edge: $entry" }
foreach entry [lrange $small 0 9] { puts "  under minimum area: $entry" }
puts "pins: [llength $off] of $shapes signal pin shapes off their layer's tracks, [llength $unplaced] ports without a pin"
puts "pins: [llength $outside] of $shapes signal pin shapes reach outside the die, [llength $detached] do not touch\
  their edge, [llength $small] are under their layer's minimum area"
set failed 0
foreach {condition message} [list \
  [expr {$shapes && ![llength $off] && ![llength $unplaced]}] "pins on track" \
  [expr {$shapes && ![llength $outside] && ![llength $detached]}] "pins inside the die, on its edge" \
  [expr {$shapes && ![llength $small]}] "pins of their layer's minimum area"] {
  if {$condition} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    set failed 1
  }
}
exit $failed
