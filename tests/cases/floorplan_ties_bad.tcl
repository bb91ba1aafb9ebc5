# A copy of the floorplan's database with the tie cells of an outline sized without them:
# 7,055 more TIELOx1 cells (309 um2) in the same core, so the starting utilization must miss.
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[$block getDataBase] findMaster TIELOx1_ASAP7_75t_L]
for {set i 0} {$i < 7055} {incr i} {
  odb::dbInst_create $block $master bad_tie_$i
}
write_db $::env(BAD)
