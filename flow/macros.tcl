set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set rams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
if {[llength $rams] != 16} {
  utl::error FLW 701 "expected 16 fakeram_256x64 instances, found [llength $rams]"
}

set master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {[$master getWidth] / double($dbu)}]
set ram_height [expr {[$master getHeight] / double($dbu)}]

# bank geometry
# Each bank is two facing pairs of columns, back to back. The west column of a pair is
# mirrored so that its pins face the pair's channel. The gap in a column keeps the upper
# SRAM's M4 pins on track.
set channel 14.0
set column_gap 2.016
set bank_width [expr {4 * $ram_width + 2 * $channel}]
set bank_height [expr {2 * $ram_height + $column_gap}]
set bank_left [expr {$core_right - $bank_width}]
set columns [list \
  [list $bank_left MY] \
  [list [expr {$bank_left + $ram_width + $channel}] R0] \
  [list [expr {$bank_left + 2 * $ram_width + $channel}] MY] \
  [list [expr {$bank_left + 3 * $ram_width + 2 * $channel}] R0]]

# Lane 0's SRAMs sort first and take the south bank, flush with the south-east corner.
# Lane 1's take the north bank, flush with the north-east corner. In a column, the lower
# SRAM is the first of the stream's ping-pong pair.
set banks [list $core_bottom [expr {$core_top - $bank_height}]]
set index 0
foreach bank_bottom $banks {
  foreach column $columns {
    lassign $column x orientation
    foreach y [list $bank_bottom [expr {$bank_bottom + $ram_height + $column_gap}]] {
      set name [lindex $rams $index]
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
      puts "placed $name at ($x, $y) $orientation"
      incr index
    }
  }
}

# keep-outs
# Rows stop short of each SRAM by the halo, and a placement blockage over the same ring
# keeps global placement out of it too.
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach name $rams {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
