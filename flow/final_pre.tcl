# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
# The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# filler cells again
# The ECO places its decap cells through odb after its detailed placement, and the filler
# placement of that session still took their rows as free: in run r15 every decap cell
# overlapped a filler cell. The fillers are placed again here, in a session that reads the
# decap cells from the database.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || [string match decap_* [$inst getName]]} continue
  odb::dbInst_destroy $inst
  incr removed
}
# FILL_CELLS is not set in this stage: the filler masters are those of the libraries read
set fillers {}
foreach library [[$block getDataBase] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]]} { lappend fillers [$master getName] }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "final: $removed filler cells placed again"
