read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

# Evaluates a condition in the caller and reports it.
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Returns the centre of a port's first pin shape.
proc pin_centre {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  centre [lindex $boxes 0]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# flow settings
set config [open [file join [file dirname [info script]] .. flow config.mk]]
set settings [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
regexp -line {^export MACRO_ROWS_HALO_X\s*=\s*(\S+)} $settings -> halo
check {$min_layer in {M1 M2} && $max_layer eq "M7"} "signal routing layers $min_layer to $max_layer"

# outline
set ratio [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
check {$ratio <= 1.3} [format "core %.3f x %.3f um, aspect ratio %.3f (at most 1.3)" [um [$core dx]] [um [$core dy]] $ratio]
if {[info exists ::env(OUTLINE)]} {
  set outline [open $::env(OUTLINE)]
  regexp {utilization ([\d.]+)%} [read $outline] -> start
  close $outline
  check {abs($start - 53.0) <= 0.5} "starting utilization $start% (53%)"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
check {$utilization < 75.0} [format "placed utilization %.1f%% of the core (under 75%%)" $utilization]

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 3} { puts "  [$inst getName] [[$iterm getMTerm] getName]" }
    }
  }
}
check {$unconnected == 0} "$unconnected supply pins unconnected"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
  }
  check {[llength $layers] && [lsort -unique $layers] eq "M9"} "$name block pins on M9"
}

# macros
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend rams $inst }
}
check {[llength $rams] == 16} "[llength $rams] fakeram_256x64 (16)"
set names [lsort -dictionary [lmap ram $rams { $ram getName }]]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set bank_boxes {}
foreach bank {south north} lane {0 1} {
  set members {}
  foreach ram $rams {
    set box [$ram getBBox]
    if {($bank eq "south") == ([$box yMax] < $middle)} { lappend members $ram }
  }
  set expected [lrange $names [expr {8 * $lane}] [expr {8 * $lane + 7}]]
  check {[lsort -dictionary [lmap ram $members { $ram getName }]] eq $expected} "$bank bank holds lane $lane's eight SRAMs"
  set left [tcl::mathfunc::min {*}[lmap ram $members { [$ram getBBox] xMin }]]
  set right [tcl::mathfunc::max {*}[lmap ram $members { [$ram getBBox] xMax }]]
  set bottom [tcl::mathfunc::min {*}[lmap ram $members { [$ram getBBox] yMin }]]
  set top [tcl::mathfunc::max {*}[lmap ram $members { [$ram getBBox] yMax }]]
  lappend bank_boxes [list $left $bottom $right $top]
  set corner [expr {$bank eq "south" ? $bottom == [$core yMin] : $top == [$core yMax]}]
  check {$right == [$core xMax] && $corner} "$bank bank flush with the [expr {$bank eq "south" ? "south" : "north"}]-east corner"

  set columns [lsort -integer -unique [lmap ram $members { [$ram getBBox] xMin }]]
  check {[llength $columns] == 4} "$bank bank has [llength $columns] columns (4)"
  set index 0
  foreach x $columns {
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    set column [lmap ram $members { if {[[$ram getBBox] xMin] == $x} { set ram } else continue }]
    set orients [lsort -unique [lmap ram $column { $ram getOrient }]]
    check {[llength $column] == 2 && $orients eq $orient} "$bank column [expr {$index + 1}] at x = [um $x] um: [llength $column] SRAMs $orients ($orient)"
    incr index
  }
  if {[llength $columns] == 4} {
    set width [[[lindex $members 0] getMaster] getWidth]
    foreach pair {{0 1} {2 3}} {
      set channel [um [expr {[lindex $columns [lindex $pair 1]] - [lindex $columns [lindex $pair 0]] - $width}]]
      check {abs($channel - 14.0) < 0.06} [format "%s channel %.3f um (14)" $bank $channel]
    }
  }
  set grid [[$block getTech] getManufacturingGrid]
  set off 0
  foreach ram $members {
    lassign [$ram getLocation] x y
    if {$x % $grid || $y % $grid} { incr off }
  }
  check {$off == 0} "$bank bank: $off SRAMs off the manufacturing grid"
}

# keep-outs
# Rows must stop short of every SRAM by the halo. Cells are judged only once they are
# legalized (STAGE=detailed), since global placement leaves them overlapping.
set keepout [expr {round(($halo - 0.05) * $dbu)}]
proc near_ram {box} {
  upvar rams rams keepout keepout
  foreach ram $rams {
    set ram_box [$ram getBBox]
    if {[$box xMax] > [$ram_box xMin] - $keepout && [$box xMin] < [$ram_box xMax] + $keepout &&
        [$box yMax] > [$ram_box yMin] - $keepout && [$box yMin] < [$ram_box yMax] + $keepout} {
      return 1
    }
  }
  return 0
}
set rows 0
foreach row [$block getRows] {
  if {[near_ram [$row getBBox]]} { incr rows }
}
check {$rows == 0} "$rows rows within the ${halo} um SRAM keep-out"
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "detailed"} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [near_ram [$inst getBBox]]} { incr intruders }
  }
  check {$intruders == 0} "$intruders cells within the ${halo} um SRAM keep-out"
} else {
  puts "note: cells in the SRAM keep-out are judged after detailed placement"
}

# pins
# A pin's side is the die edge that its first shape reaches.
proc side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set unplaced 0
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]] || [$bterm getFirstPinPlacementStatus] eq "NONE"} { incr unplaced; continue }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getName] ni {M4 M5}} { incr high }
  }
}
check {$unplaced == 0} "$unplaced signal ports without a pin"
check {$high == 0} "$high signal pins off M4 and M5"

set previous -1
foreach port {0 1 2 3} {
  set order [lmap bit {0 1 2 3 4 5} { set bit "rx${port}_data\[$bit\]" }]
  lappend order rx${port}_frame rxclk$port rx${port}_rst_n
  lappend order {*}[lmap bit {6 7 8 9 10 11} { set bit "rx${port}_data\[$bit\]" }]
  set bterms [lmap name $order { $block findBTerm $name }]
  set sides [lsort -unique [lmap bterm $bterms { side $bterm }]]
  set heights [lmap bterm $bterms { lindex [pin_centre $bterm] 1 }]
  set sorted [expr {$heights eq [lsort -integer -increasing $heights]}]
  set span [um [expr {[lindex $heights end] - [lindex $heights 0]}]]
  check {$sides eq "west" && $sorted && $span < 10.0} \
    [format "antenna port %d: 15 pins on %s, in order %s, spanning %.2f um" $port $sides [expr {$sorted ? "yes" : "no"}] $span]
  check {[lindex $heights 0] > $previous} "antenna port $port lies north of port [expr {$port - 1}]"
  set previous [lindex $heights end]
}

lassign [lindex $bank_boxes 0] - - - band_bottom
lassign [lindex $bank_boxes 1] - band_top - -
set outside 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match m_axis_* $name]} continue
  set y [lindex [pin_centre $bterm] 1]
  if {[side $bterm] ne "east" || $y < $band_bottom || $y > $band_top} { incr outside }
}
check {$outside == 0} "$outside AXI4-Stream pins outside the east band between the banks"

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_centre $bterm] x y
  if {$name in {core_clk rst_n}} {
    if {[side $bterm] ne "north" || abs([um $x] - 60.0) > 3.0} { lappend misplaced $name }
  } elseif {[regexp {^(rf_gain_|slot_strobe|cfg_)} $name]} {
    if {[side $bterm] ne "north" || [um $x] > 100.0} { lappend misplaced $name }
  } elseif {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name]} {
    if {[side $bterm] ne "south"} { lappend misplaced $name }
  }
}
check {![llength $misplaced]} "north and south pins on their edges ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# capture columns
foreach port {0 1 2 3} {
  set far {}
  set clock_drivers {}
  foreach name [concat [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { set bit "rx${port}_data\[$bit\]" }] rx${port}_frame] {
    set bterm [$block findBTerm $name]
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] { set buffer [$iterm getInst] }
    set flop ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set flop [$iterm getInst] }
    }
    lassign [pin_centre $bterm] px py
    lassign [centre [$flop getBBox]] fx fy
    set distance [um [expr {hypot($fx - $px, $fy - $py)}]]
    if {$distance > 5.0 || ![$flop isFixed] && [$flop getPlacementStatus] ne "FIRM"} { lappend far $name }
    lappend clock_drivers [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
  }
  check {![llength $far]} "port $port: capture flops fixed within 5 um of their pins ([llength $far] not: $far)"
  check {[llength [lsort -unique $clock_drivers]] == 1} "port $port: one clock buffer drives the 13 capture flops"
}

# scan chains
# Each chain is followed from its scan_in, flop by flop, to its scan_out. Between two
# stages the search goes through buffers and inverters, since repair may add them.
proc next_stage {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return [list port $bterm] }
  }
  if {$depth > 8} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        set stage [next_stage [$out getNet] [expr {$depth + 1}]]
        if {[llength $stage]} { return $stage }
      }
    }
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set stitched 0
set lengths {}
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set stage [next_stage $net]
    if {[lindex $stage 0] ne "flop"} {
      if {[lindex $stage 0] eq "port"} { set end [[lindex $stage 1] getName] }
      break
    }
    incr length
    set net [[[lindex $stage 1] findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { lappend broken $chain }
  lappend lengths $length
  incr stitched $length
}
check {![llength $broken]} "16 chains from scan_in to scan_out ([llength $broken] broken: $broken)"
check {$stitched == $scan_flops} "$stitched of $scan_flops scan flops on the chains"
set core_lengths [lrange $lengths 4 end]
check {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} "core_clk chains balanced: $core_lengths"
puts "chain lengths: $lengths"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
