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

# scan-out links
# The last flop of a chain drives its scan_out buffer at the south edge as well as its own
# loads, over up to 100 um. In run r25 one such link reached 321.9 ps at SS against the
# 320 ps limit, and the flop's SLVT twin of the same footprint gave 283.8 ps on the same
# wires. Every last flop over 60 um from its buffer takes that twin, which needs no routing.
set swapped 0
for {set chain 0} {$chain < 16} {incr chain} {
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$buffer eq "NULL"} continue
  lassign [$buffer getLocation] buffer_x buffer_y
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set flop [$iterm getInst]
    lassign [$flop getLocation] x y
    set twin [regsub {_ASAP7_75t_[LR]$} [[$flop getMaster] getName] {_ASAP7_75t_SL}]
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > 60 * [$block getDefUnits] && $twin ne [[$flop getMaster] getName]} {
      $flop swapMaster [[$block getDataBase] findMaster $twin]
      incr swapped
    }
  }
}
puts "final: $swapped last flops of long scan-out links swapped to SLVT"
