read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

# abstract
# Each occupied layer becomes one obstruction over the whole block, as ORFS writes a
# block's abstract. The supply pins are the M9 straps, the database's only supply pins.
write_abstract_lef -bloat_occupied_layers $out/rxdfe.lef

# pins
proc micron {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc edge_of {x0 y0 x1 y1} {
  global die_x0 die_y0 die_x1 die_y1
  if {$x0 <= $die_x0} { return west }
  if {$x1 >= $die_x1} { return east }
  if {$y0 <= $die_y0} { return south }
  if {$y1 >= $die_y1} { return north }
  return top
}

set pins [open $out/pins.csv w]
puts $pins "pin,direction,use,edge,layer,x_min,y_min,x_max,y_max,position"
set ports 0
set signal_ports 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  incr ports
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set edge [edge_of $x0 $y0 $x1 $y1]
      set position [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
      puts $pins [join [list [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] \
        $edge $layer [micron $x0] [micron $y0] [micron $x1] [micron $y1] [micron $position]] ,]
    }
  }
}
close $pins

# netlists
# The physical netlist holds every cell with its supply pins. Fill, decap and tap cells
# (LEF classes CORE SPACER and CORE WELLTAP) drive nothing, so the logical netlist leaves
# them out. Tie cells drive constant nets and stay in both.
write_verilog -include_pwr_gnd $out/rxdfe_physical.v

set counts [dict create]
set physical 0
set total 0
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
  incr total
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
write_verilog $out/rxdfe.v

# figures the read-back sessions compare against
set figures [open $out/work/design.json w]
puts $figures "{"
puts $figures "  \"die_um\": \[[micron $die_x0], [micron $die_y0], [micron $die_x1], [micron $die_y1]\],"
puts $figures "  \"ports\": $ports,"
puts $figures "  \"signal_ports\": $signal_ports,"
puts $figures "  \"instances\": $total,"
puts $figures "  \"physical_only\": $physical,"
puts $figures "  \"logic\": [expr {$total - $physical}],"
puts $figures "  \"masters\": {"
set entries [lmap master [lsort [dict keys $counts]] { format "    \"%s\": %d" $master [dict get $counts $master] }]
puts $figures [join $entries ",\n"]
puts $figures "  }"
puts $figures "}"
close $figures
puts "netlists: $total instances, of which $physical fill, decap and tap cells"
