# scan chains on the built tree
# Global placement stitches each chain by location, before any clock buffer exists. In run
# r9 that left 4,916 of the 12,136 scan links between flops on different leaf nets of the
# tree. Such a link carries the skew of its two leaves and the derate of their unshared
# branches: before hold repair at FF, its slack had a median of 14.4 ps and fell to -63 ps,
# where links within one leaf net had a median of 17.6 ps and never fell below 12.5 ps.
# Each chain keeps its flops, its clock, its ports and its enable; only the order changes.
# The flops of one leaf net follow each other, so that a chain changes leaf once per leaf,
# and the leaves follow the chain's old path up the west half of its strip and down the
# east half.
set block [ord::get_db_block]

# Returns the cell kind of an instance: buffer, inverter or other.
proc scan_cell_kind {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} { return other }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return other
}

# Returns the scan stages that a net reaches through buffers, each as {kind object entry},
# where entry is the instance term through which the stage hangs on the net: the first term
# behind which only that stage lies.
proc scan_reorder_stages {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm NULL] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $iterm]
      continue
    }
    set kind [scan_cell_kind $inst]
    if {$kind eq "inverter"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && \
              [llength [scan_reorder_stages [$output getNet]]]} {
          utl::error FLW 741 "[$inst getName] inverts a scan path, which the reorder would drop"
        }
      }
      continue
    }
    if {$kind ne "buffer"} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set out_net [$output getNet]
    set loads [lmap load [$out_net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    foreach stage [scan_reorder_stages $out_net] {
      lassign $stage kind object entry
      # A buffer that drives only the branch of this stage belongs to that branch.
      if {$entry ne "NULL" && [llength $loads] == 1 && ![llength [$out_net getBTerms]] && \
            [$entry getNet] eq $out_net} {
        set entry $iterm
      }
      lappend found [list $kind $object $entry]
    }
  }
  return $found
}

# The output of a scan flop, with a net of its own if it drives nothing.
proc scan_reorder_output {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_table [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $chain_table "# chain clock position flop (written by flow/scan_reorder.tcl on the built clock tree; every SDFHx1 inverts)"
set links_before 0
set links_after 0
for {set chain 0} {$chain < 16} {incr chain} {
  # trace
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$in_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1 || [scan_cell_kind [[lindex $loads 0] getInst]] ne "buffer"} {
    utl::error FLW 742 "scan_in\[$chain\] does not feed exactly one buffer"
  }
  set head [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  set flops {}
  set entries [dict create]
  set net $head
  while {1} {
    set stages [scan_reorder_stages $net]
    if {[llength $stages] != 1} {
      utl::error FLW 743 "chain $chain reaches [llength $stages] scan stages from [$net getName]"
    }
    lassign [lindex $stages 0] kind object entry
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 744 "chain $chain ends on [$object getName]"
      }
      break
    }
    if {[llength $flops] && [[[lindex $flops end] findITerm CLK] getNet] ne [[$object findITerm CLK] getNet]} {
      incr links_before
    }
    lappend flops $object
    dict set entries [$object getName] $entry
    set net [scan_reorder_output $object]
  }

  # The port buffer's branch to scan_out hangs on the last flop's output.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set tail [[$iterm getInst] findITerm A] }
  }
  if {$tail eq "" || $tail eq "NULL"} {
    utl::error FLW 745 "scan_out\[$chain\] is not driven by a buffer"
  }
  while {1} {
    set up [$tail getNet]
    set loads [lmap iterm [$up getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set driver ""
    foreach iterm [$up getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {[llength $loads] != 1 || $driver eq "" || [scan_cell_kind $driver] ne "buffer"} break
    set tail [$driver findITerm A]
  }

  # leaves, in the order of the chain's old path, taken by the middle of their flops here
  set clock [expr {$chain < 4 ? "rxclk$chain" : "core_clk"}]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set located {}
  dict for {leaf members} $groups {
    set sx 0; set sy 0
    foreach flop $members {
      lassign [scan_center $flop] x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    set n [llength $members]
    lappend located [list $leaf [expr {$sx / $n}] [expr {$sy / $n}]]
  }
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set up [lsort -integer -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $located $half end]]

  # Within a leaf, the chain enters at the flop nearest the last one and takes the nearest
  # flop left each time.
  foreach iterm [$head getITerms] {
    if {[$iterm isOutputSignal]} { lassign [scan_center [$iterm getInst]] px py }
  }
  set order {}
  foreach entry [concat $up $down] {
    set left [dict get $groups [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach flop $left {
        lassign [scan_center $flop] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      lassign [scan_center $flop] px py
    }
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 746 "chain $chain ordered [llength $order] of [llength $flops] flops"
  }

  # rewiring
  set net $head
  set position 0
  set previous ""
  foreach flop $order {
    set entry [dict get $entries [$flop getName]]
    if {[$entry getNet] ne $net} {
      $entry disconnect
      $entry connect $net
    }
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr links_after
    }
    puts $chain_table "$chain $clock $position [$flop getName]"
    set net [scan_reorder_output $flop]
    set previous $flop
    incr position
  }
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }
  puts "scan: chain $chain on $clock, [llength $order] flops on [dict size $groups] leaf nets"
}
close $chain_table
puts "scan: links between leaf nets $links_before before the reorder, $links_after after"
