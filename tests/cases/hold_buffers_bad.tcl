# A copy of the database with 2,401 unplaced buffers named as hold repair names them, so that
# the hold buffer count must miss.
read_db $::env(ODB)
set block [ord::get_db_block]
set master [[$block getDataBase] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 2401} {incr index} {
  odb::dbInst_create $block $master hold[expr {1000000 + $index}]
}
write_db $::env(BAD)
