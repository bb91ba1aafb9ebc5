# Returns the scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each as {kind object inversions}.
proc scan_stages {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
      continue
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq ""} continue
    set inverter [get_property $cell is_inverter]
    if {!$inverter && ![get_property $cell is_buffer]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_stages [$out getNet] [expr {$inversions + $inverter}]]
      }
    }
  }
  return $found
}

# Returns a flop's scan output pin and whether it inverts.
proc scan_output {flop} {
  foreach name {QN Q} {
    set iterm [$flop findITerm $name]
    if {$iterm ne "NULL"} { return [list $iterm [expr {$name eq "QN"}]] }
  }
  error "[$flop getName] has no Q or QN"
}

# Follows a chain from its scan_in port and returns {flops inversions fault}: the flops in
# shift order, each as {inst inversions} with the inversions from scan_in to its SI pin, the
# inversions from scan_in to scan_out, and why the chain could not be followed, if it could not.
proc scan_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set flops {}
  set visited [dict create]
  while {1} {
    set stages [scan_stages $net $inversions]
    if {[llength $stages] != 1} {
      set names [lmap stage $stages { [lindex $stage 1] getName }]
      set from [expr {[llength $flops] ? [[lindex $flops end 0] getName] : "scan_in\[$chain\]"}]
      return [list $flops $inversions "after $from the chain reaches [llength $stages] scan inputs or ports: $names"]
    }
    lassign [lindex $stages 0] kind object inversions
    if {$kind eq "port"} {
      set fault [expr {[$object getName] eq "scan_out\[$chain\]" ? "" : "the chain ends on [$object getName]"}]
      return [list $flops $inversions $fault]
    }
    if {[dict exists $visited [$object getName]]} {
      return [list $flops $inversions "the chain loops at [$object getName]"]
    }
    dict set visited [$object getName] 1
    lappend flops [list $object $inversions]
    lassign [scan_output $object] output inverting
    incr inversions $inverting
    set net [$output getNet]
    if {$net eq "NULL"} {
      return [list $flops $inversions "[$object getName] drives nothing"]
    }
  }
}

# Returns the edge of CLK on which a Liberty flop cell captures, from its clock-to-output arc.
proc scan_capture_edge {cell} {
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "Reg Clk to Q"} {
      return [expr {[[lindex [$arc_set timing_arcs] 0] from_edge_name] eq "rise" ? "rising" : "falling"}]
    }
  }
  error "[$cell name] has no clock-to-output arc"
}
