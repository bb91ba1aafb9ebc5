# Two faults in a copy of the placed database, for the floorplan check to find: the first
# SRAM of the south bank loses its mirror, and rx0_data[3] moves to the north edge.
read_db $::env(ODB)
set block [ord::get_db_block]

set rams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]
set ram [$block findInst [lindex [lsort -dictionary $rams] 0]]
lassign [$ram getLocation] x y
$ram setPlacementStatus PLACED
$ram setOrient R0
$ram setLocation $x $y

set pin [lindex [[$block findBTerm {rx0_data[3]}] getBPins] 0]
set top [[$block getDieArea] yMax]
set box [lindex [$pin getBoxes] 0]
set width [$box getDY]
set length [$box getDX]
odb::dbBox_destroy $box
set x [expr {40 * [$block getDefUnits]}]
odb::dbBox_create $pin [[$block getTech] findLayer M5] $x [expr {$top - $length / 2}] [expr {$x + $width}] [expr {$top + $length / 2}]
write_db $::env(BAD)
