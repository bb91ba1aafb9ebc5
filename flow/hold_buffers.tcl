# Returns the names of the hold buffers in a block, which repair_timing names hold<n>.
proc rxdfe_hold_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [lindex [split [$inst getName] /] end]]} { lappend names [$inst getName] }
  }
  return $names
}

# Returns the report line of one repair: the hold buffers that are new since the names in
# before were taken, and all of them in the block.
proc rxdfe_hold_line {block before} {
  set old [dict create]
  foreach name $before { dict set old $name 1 }
  set now [rxdfe_hold_names $block]
  set added 0
  foreach name $now {
    if {![dict exists $old $name]} { incr added }
  }
  format "hold buffers: %d (%d in the block)" $added [llength $now]
}
