set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [$core xMin]

# Returns the instance terms on a net that are cell inputs.
proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Returns the output instance term that drives a net, or NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# test pin buffers
# buffer_ports skips inputs held by case analysis.
foreach name {test_mode scan_en} {
  set pin_box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
  insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -location $location -buffer_name ${name}_buffer
}

# capture columns
# Each antenna lane is its port buffer and capture flop, side by side in the row of the
# lane's pin at the west edge and fixed there, so that all 13 lanes of a port see the same
# delay. One clock buffer in the row of rxclkP clocks the port's 13 flops.
set west_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [lindex [$inst getLocation] 0] < $core_left + 10 * $dbu} {
    lappend west_cells $inst
  }
}

# Returns the first free x at the west end of a row, past its fixed end cells.
proc row_start {row} {
  upvar west_cells west_cells
  set box [$row getBBox]
  set x [$box xMin]
  foreach inst $west_cells {
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMin] <= $x} {
      set x [expr {max($x, [$cell xMax])}]
    }
  }
  return $x
}

# Returns the core row that holds y, in database units.
proc row_at {y} {
  upvar block block core_left core_left
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == $core_left && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  utl::error FLW 721 "no core row at the west edge at y = [expr {$y / double($dbu)}] um"
}

proc place_fixed {inst x row} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

set kept {}
foreach port {0 1 2 3} {
  set lanes [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { set bit "rx${port}_data\[$bit\]" }]
  lappend lanes rx${port}_frame
  set clock_pins {}
  foreach lane $lanes {
    set bterm [$block findBTerm $lane]
    set pin_net [$bterm getNet]
    set loads [net_loads $pin_net]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      utl::error FLW 722 "$lane does not feed exactly one port buffer"
    }
    set lane_net [[$buffer findITerm Y] getNet]
    set loads [net_loads $lane_net]
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] ne [[$flop getMaster] findMTerm D]} {
      utl::error FLW 723 "$lane buffer does not feed exactly one flop D pin"
    }

    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set row [row_at [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set x [row_start $row]
    place_fixed $buffer $x $row
    place_fixed $flop [expr {$x + [[$buffer getMaster] getWidth]}] $row
    lappend kept $buffer $pin_net $lane_net
    lappend clock_pins [get_pins [$flop getName]/CLK]
  }

  set clock_bterm [$block findBTerm rxclk$port]
  set pin_box [lindex [[lindex [$clock_bterm getBPins] 0] getBoxes] 0]
  set row [row_at [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set x [row_start $row]
  set clock_net [get_nets -of_objects [lindex $clock_pins 0]]
  set name capture_clock_$port
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $clock_net -load_pins $clock_pins \
    -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($dbu)}] 0]
  set clock_buffer [[net_driver [[$flop findITerm CLK] getNet]] getInst]
  place_fixed $clock_buffer $x $row
  lappend kept $clock_buffer
  puts "capture: port $port, 13 lanes and their clock buffer fixed at x = [expr {$x / double($dbu)}] um"
}

# scan chains
# Chains 0 to 3 take the flops of rxclk0 to rxclk3, and chains 4 to 15 share core_clk's
# flops in twelve strips of equal count from west to east. A chain climbs the west half
# of its strip and comes down the east half, so it starts and ends near the south edge.
proc order_chain {flops} {
  set located [lmap flop $flops { list $flop {*}[$flop getLocation] }]
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set up [lsort -integer -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $located $half end]]
  lmap entry [concat $up $down] { lindex $entry 0 }
}

proc scan_flops {clock} {
  upvar block block
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

set chains {}
foreach port {0 1 2 3} {
  lappend chains [list rxclk$port [order_chain [scan_flops rxclk$port]]]
}
set core_flops [lmap entry [lsort -integer -index 1 [lmap flop [scan_flops core_clk] {
  list $flop [lindex [$flop getLocation] 0]
}]] { lindex $entry 0 }]
set strips 12
set count [llength $core_flops]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * $count / $strips}]
  set last [expr {($strip + 1) * $count / $strips - 1}]
  lappend chains [list core_clk [order_chain [lrange $core_flops $first $last]]]
}

# Returns the net on a flop's QN, making one if the output is unused.
proc output_net {flop} {
  upvar block block
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [[$block getDataBase] findMaster BUFx2_ASAP7_75t_R]
set table [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $table "# chain clock position flop (written by flow/place_post.tcl; every SDFHx1 inverts)"
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  if {![llength $flops]} {
    utl::error FLW 724 "scan chain $chain on $clock has no flops"
  }

  # chain input, through a port buffer
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_bterm getNet]
  set loads [net_loads $in_net]
  if {[llength $loads]} {
    utl::error FLW 725 "scan_in\[$chain\] already drives [llength $loads] pins"
  }
  set pin_box [lindex [[lindex [$in_bterm getBPins] 0] getBoxes] 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $buffer setLocation [$pin_box xMin] [expr {[$core yMin]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net

  # flops
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    puts $table "$chain $clock $position [$flop getName]"
    incr position
  }

  # chain output
  # The RTL ties scan_out low. Its port buffer, or the tie itself, is rewired to the
  # chain's last flop.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_bterm getNet]
  set driver [[net_driver $out_net] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    set tie [[net_driver $tie_net] getInst]
    if {![llength [net_loads $tie_net]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    # A tie cell shared with other loads stays with them. Synthesis may tie several
    # scan_out ports on one net named after one of them, and a port left on a net named
    # after another port is written as driven twice, so such a port gets a net of its own.
    if {[llength [net_loads $out_net]] || [llength [$out_net getBTerms]] > 1 || [$out_net getName] ne [$out_bterm getName]} {
      $out_bterm disconnect
      set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
      $out_bterm connect $out_net
    } else {
      odb::dbInst_destroy $driver
    }
    set pin_box [lindex [[lindex [$out_bterm getBPins] 0] getBoxes] 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation [$pin_box xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
  }

  puts "scan: chain $chain on $clock, [llength $flops] flops"
  incr chain
}
close $table

# shared tie cells
# One tie cell serves the constant loads of its value within 20 um, at most 32 of them.
source $::env(RXDFE_FLOW)/ties.tcl
set figures [rxdfe_share_ties $block constant_tie 20 32 1]
puts $figures
set file [open $::env(REPORTS_DIR)/3_3_ties.txt w]
puts $file $figures
close $file

# The port, clock and chain buffers, the tie cells and the placer's own are new since the
# grid was built. They join the supply nets before the capture cells are kept from all change.
global_connect

# The port buffers, lane nets and clock buffers are kept from repair, so that hold repair
# adds nothing to a lane. The flops stay free, because repair may have to buffer the scan
# path into them.
foreach object $kept { $object setDoNotTouch 1 }
