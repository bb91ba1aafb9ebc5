# Copies of the database with one scan fault each. FAULT=link leaves the SI pin of chain 5's
# 100th flop unconnected, which the trace must reject. FAULT=enable ties the SE pin of chain
# 9's 200th flop low, which the trace cannot see and the shift must find.
read_db $::env(ODB)
set block [ord::get_db_block]

# Returns the flops whose SI a net reaches through buffers and inverters.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Returns the flop at a position of a chain, counted from scan_in.
proc chain_flop {chain position} {
  upvar block block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set count 0} {$count <= $position} {incr count} {
    set flops [scan_loads $net]
    if {[llength $flops] != 1} {
      error "chain $chain reaches [llength $flops] scan inputs after $count flops"
    }
    set flop [lindex $flops 0]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

switch $::env(FAULT) {
  link {
    set flop [chain_flop 5 99]
    [$flop findITerm SI] disconnect
  }
  enable {
    set flop [chain_flop 9 199]
    set tie [odb::dbInst_create $block [[$block getDataBase] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
    $tie setLocation {*}[$flop getLocation]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_fault_low]
    [$tie findITerm L] connect $net
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $net
  }
  default {
    error "FAULT must be link or enable"
  }
}
puts "fault $::env(FAULT) at [$flop getName]"
write_db $::env(BAD)
