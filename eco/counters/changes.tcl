# cells that the ECO added, removed, moved or resized, against release 1.2's database
# Writes a summary, the list of changed cells and their boxes for the picture.

proc cells_of {database} {
  set cells [dict create]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set kind logic
    if {[$master getType] eq "CORE_SPACER"} {
      set kind [expr {[string match decap_* [$inst getName]] ? "decap" : "filler"}]
    } elseif {[$master isBlock]} {
      set kind macro
    }
    set box [$inst getBBox]
    dict set cells [$inst getName] [list $kind [$master getName] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $cells
}

set start [odb::dbDatabase_create]
odb::read_db $start $::env(START)
set final [odb::dbDatabase_create]
odb::read_db $final $::env(ODB)
set before [cells_of $start]
set after [cells_of $final]
set units [[[$final getChip] getBlock] getDbUnitsPerMicron]

set counts [dict create]
set changes [open $::env(OUT)/changed_cells.txt w]
dict for {name cell} $after {
  set kind [lindex $cell 0]
  if {![dict exists $before $name]} {
    dict incr counts "$kind added"
    puts $changes [list added $name {*}$cell]
    continue
  }
  set old [dict get $before $name]
  if {[lrange $old 3 end] ne [lrange $cell 3 end] || [lindex $old 2] ne [lindex $cell 2]} {
    dict incr counts "$kind moved"
    puts $changes [list moved $name {*}$cell]
  } elseif {[lindex $old 1] ne [lindex $cell 1]} {
    dict incr counts "$kind resized"
    puts $changes [list resized $name {*}$cell]
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    dict incr counts "[lindex $cell 0] removed"
    puts $changes [list removed $name {*}$cell]
  }
}
close $changes

set summary [open $::env(OUT)/changes.txt w]
foreach kind {logic decap filler macro} {
  foreach change {added removed moved resized} {
    set count [expr {[dict exists $counts "$kind $change"] ? [dict get $counts "$kind $change"] : 0}]
    puts $summary "$kind $change $count"
    puts "changes: $kind $change $count"
  }
}
close $summary

# die and macros for the picture
set outline [open $::env(OUT)/outline.txt w]
set die [[[$final getChip] getBlock] getDieArea]
puts $outline [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $units]
dict for {name cell} $after {
  if {[lindex $cell 0] eq "macro"} { puts $outline [list macro {*}[lrange $cell 3 end]] }
}
close $outline
