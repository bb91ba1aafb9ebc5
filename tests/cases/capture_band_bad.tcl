# A copy of the database in which the port buffer of rx1_data[5] is swapped to a hold delay
# cell, as a hold repair that resized the lane would leave it. The nets stay as they are, so
# the extracted parasitics still apply, and port 1's band must miss at SS.
read_db $::env(ODB)
set block [ord::get_db_block]

set buffer ""
foreach iterm [[[$block findBTerm {rx1_data[5]}] getNet] getITerms] {
  if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
}
if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
  error "rx1_data\[5\] does not feed a port buffer"
}
set delay [[$block getDataBase] findMaster HB4xp67_ASAP7_75t_R]
$buffer setDoNotTouch 0
if {![$buffer swapMaster $delay]} {
  error "[$buffer getName] cannot take [$delay getName]"
}
puts "swapped [$buffer getName] to [$delay getName]"
write_db $::env(BAD)
