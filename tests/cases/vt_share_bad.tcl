# A copy of the database with every LVT and RVT cell that repair may change swapped to its
# SLVT twin, so that the SLVT share must miss.
read_db $::env(ODB)
set block [ord::get_db_block]
set db [$block getDataBase]

set swapped 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "swapped $swapped of [llength [$block getInsts]] instances to SLVT"
write_db $::env(BAD)
