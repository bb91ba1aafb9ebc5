# Three faults in a copy of the floorplan, for the pin edge checks to find, each pin staying
# on its track: m_axis_tvalid moves half its length east across the die edge, scan_en moves
# 0.5 um north off the south edge, and rx3_frame is cut to 0.072 um at the west edge.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Moves a port's pin shape by dx and dy and widens it by grow, all in database units.
proc move {name dx dy {grow 0}} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
    [expr {[$box xMax] + $dx + $grow}] [expr {[$box yMax] + $dy}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$corners
}

set box [lindex [[lindex [[$block findBTerm m_axis_tvalid] getBPins] 0] getBoxes] 0]
move m_axis_tvalid [expr {[$box getDX] / 2}] 0
move scan_en 0 [expr {round(0.5 * $dbu)}]
set box [lindex [[lindex [[$block findBTerm rx3_frame] getBPins] 0] getBoxes] 0]
move rx3_frame 0 0 [expr {round(0.072 * $dbu) - [$box getDX]}]
write_db $::env(BAD)
