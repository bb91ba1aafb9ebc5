# A copy of the placed database in which the capture flop of rx1_data[5] is moved 120 um
# east of its column, so that port 1's band must miss.
read_db $::env(ODB)
set block [ord::get_db_block]

set buffer [[lindex [[[$block findBTerm {rx1_data[5]}] getNet] getITerms] 0] getInst]
set flop [[lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}] 0] getInst]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + 120 * [$block getDefUnits]}] $y
puts "moved [$flop getName] to x = [expr {$x / double([$block getDefUnits]) + 120}] um"
write_db $::env(BAD)
