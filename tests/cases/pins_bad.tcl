# One fault in a copy of the floorplan, for the pin track check to find: rx1_data[5] moves
# half a track step along the west edge.
read_db $::env(ODB)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm {rx1_data[5]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
set shift [expr {$step / 2}]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$corners
write_db $::env(BAD)
