# Copies of the placed database with one scan fault each. FAULT=link leaves the SI pin of
# chain 5's 100th flop unconnected, which the trace must reject. FAULT=enable ties the SE
# pin of chain 9's 200th flop low, which the trace cannot see and the shift must find.
read_db $::env(ODB)
set block [ord::get_db_block]

# Returns the flop at a position of a chain, counted from scan_in.
proc chain_flop {chain position} {
  upvar block block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[[lindex [lmap i [$net getITerms] { if {[$i isInputSignal]} { set i } else continue }] 0] getInst] findITerm Y]
  set net [$net getNet]
  for {set step 0} {1} {incr step} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst]; break }
    }
    if {$step == $position} { return $flop }
    set net [[$flop findITerm QN] getNet]
  }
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
}
puts "fault $::env(FAULT) at [$flop getName]"
write_db $::env(BAD)
