set block [ord::get_db_block]
set dbu [$block getDefUnits]

# sram clock pins
foreach entry $::rxdfe_sram_clocks {
  lassign $entry name net_name
  [[$block findInst $name] findITerm clk] connect [$block findNet $net_name]
}

# capture clock buffers
# The builder starts each rxclk tree with one root buffer on the port net. That buffer is
# the domain's port buffer, and the capture column's clock buffer becomes its second branch.
foreach entry $::rxdfe_capture_clocks {
  lassign $entry port name
  set net [[$block findBTerm rxclk$port] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set buffer [$block findInst $name]
  $buffer setDoNotTouch 0
  [$buffer findITerm A] connect $net
  $buffer setDoNotTouch 1
  puts "cts: rxclk$port capture clock buffer on [$net getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register clock gates
# Each gate takes the place of the leaf buffer that now drives most of its flops: its flops go
# back behind it and its clock pin goes on that buffer's input net. An SLVT gate sized for its
# flops is about 15 ps slower than the leaf buffer. Where more than four gates would load one
# net, they get a driver of their own on the net above, which stands for one buffer level.
set emptied {}
set gate_sizes [dict create]
set feeds [dict create]
foreach entry $::rxdfe_register_gates {
  lassign $entry name pins
  set gate [$block findInst $name]
  set leaves [dict create]
  set flops {}
  foreach pin $pins {
    lassign $pin flop_name mterm
    set iterm [[$block findInst $flop_name] findITerm $mterm]
    lappend flops $iterm
    dict incr leaves [[$iterm getNet] getName]
  }
  set leaf ""
  dict for {net count} $leaves {
    if {$leaf eq "" || $count > [dict get $leaves $leaf]} { set leaf $net }
  }
  set feed [$block findNet $leaf]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  dict lappend feeds [$feed getName] $gate

  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm $flops {
    lappend emptied [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $gated
  }
  set size [expr {[llength $flops] <= 10 ? "ICGx2_ASAP7_75t_SL" : ([llength $flops] <= 18 ? "ICGx3_ASAP7_75t_SL" : "ICGx4_ASAP7_75t_SL")}]
  $gate swapMaster [[$block getDataBase] findMaster $size]
  dict incr gate_sizes $size
}

set register_driver [[$block getDataBase] findMaster BUFx12f_ASAP7_75t_SL]
set drivers 0
dict for {feed_name gates} $feeds {
  set feed [$block findNet $feed_name]
  if {[llength $gates] > 4} {
    set above $feed
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set above [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set sx 0
    set sy 0
    foreach gate $gates {
      lassign [$gate getLocation] x y
      incr sx $x
      incr sy $y
    }
    set driver [odb::dbInst_create $block $register_driver regclk_driver_$drivers]
    $driver setLocation [expr {$sx / [llength $gates]}] [expr {$sy / [llength $gates]}]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $above
    set feed [odb::dbNet_create $block regclk_driver_${drivers}_net]
    $feed setSigType CLOCK
    [$driver findITerm Y] connect $feed
    incr drivers
  }
  foreach gate $gates {
    [$gate findITerm CLK] connect $feed
  }
}
puts "cts: [llength $::rxdfe_register_gates] register clock gates in place of leaf buffers, $drivers drivers for shared nets, cells $gate_sizes"
estimate_parasitics -placement

# A gate whose flops spread wide leaves them a slow clock edge (90 ps at TT for 24 flops over
# 45 um in run r24, where sign-off allows 60 ps). Such a gate drives its flops through a
# buffer of its own, which takes about the delay that the slow edge cost.
set gate_buffer [[$block getDataBase] findMaster BUFx12f_ASAP7_75t_SL]
set buffered 0
foreach entry $::rxdfe_register_gates {
  set gate [$block findInst [lindex $entry 0]]
  set gated [[$gate findITerm GCLK] getNet]
  set slowest 0.0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set vertex [lindex [[sta::find_pin [$iterm getName /]] vertices] 0]
    set slowest [expr {max($slowest, [$vertex slew rise max] * 1e12)}]
  }
  if {$slowest <= 55.0} continue
  lassign [$gate getLocation] x y
  set buffer [odb::dbInst_create $block $gate_buffer regclk_buffer_$buffered]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block regclk_buffer_${buffered}_net]
  $net setSigType CLOCK
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $gated
  incr buffered
}
puts "cts: $buffered register clock gates drive their flops through a buffer"
estimate_parasitics -placement


# clock gate lead
# The builder takes the gates for macros and gives them a short tree of their own, which
# clocks the SRAMs a gate tree and a gate delay after their flops. Each gate's clock pin is
# moved to the register tree net whose arrival leads the middle of the flops' arrivals by
# the gate's delay, and the emptied gate tree is removed.
set flop_latest 0.0
set flop_earliest 1e30
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  set arrival [get_property $pin arrival_max_rise]
  set flop_latest [expr {max($flop_latest, $arrival)}]
  set flop_earliest [expr {min($flop_earliest, $arrival)}]
}
set flop_middle [expr {($flop_latest + $flop_earliest) / 2}]

# register tree nets, which are those with a flop below them
set order {}
set children [dict create]
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend order $net
  dict set children $net {}
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      dict lappend children $net $output
      lappend pending $output
    } elseif {![string match ICG* $master]} {
      set flops 1
    }
  }
  set has_flop($net) $flops
}
foreach net [lreverse $order] {
  foreach child [dict get $children $net] {
    if {$has_flop($child)} { set has_flop($net) 1 }
  }
}
set tree_nets {}
foreach net $order {
  if {!$has_flop($net)} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      lappend tree_nets [list $net [get_property [get_pins [$driver getName]/Y] arrival_max_rise] $x $y]
    }
  }
}

# Each chosen net gets one buffer of its own beside its driver, which drives the wire to the
# gates, so that the tree below that net keeps its load. The gate delay depends on the slew
# it sees, so the choice is made again with the delay seen after the last one, until the
# SRAM lies within 10 ps of the middle. The buffer is taken at 20 ps and the wire at 0.5 ps/um.
set driver_master [[$block getDataBase] findMaster BUFx12f_ASAP7_75t_SL]
set gate_drivers [dict create]
# Returns the clock gate of an SRAM clock entry.
proc rxdfe_sram_gate {block net_name} {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}
# Each SRAM's best choice so far: its distance from the flops' middle and the gate's clock net.
set best_choice [dict create]
proc rxdfe_note_choices {block flop_middle} {
  upvar best_choice best_choice
  foreach entry $::rxdfe_sram_clocks {
    lassign $entry name net_name
    set gate [rxdfe_sram_gate $block $net_name]
    set distance [expr {abs([get_property [get_pins $name/clk] arrival_max_rise] - $flop_middle)}]
    set clock_net [[$gate findITerm CLK] getNet]
    if {![dict exists $best_choice $name] || $distance < [lindex [dict get $best_choice $name] 0]} {
      dict set best_choice $name [list $distance [$clock_net getName]]
    }
  }
}
foreach pass {1 2 3 4 5 6} {
  rxdfe_note_choices $block $flop_middle
  foreach entry $::rxdfe_sram_clocks {
    lassign $entry name net_name
    set gate [rxdfe_sram_gate $block $net_name]
    set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set sram_arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$pass > 1 && abs($sram_arrival - $flop_middle) < 10.0} continue
    set target [expr {$flop_middle - ($sram_arrival - $gate_arrival)}]
    lassign [$gate getLocation] gate_x gate_y

    # From the second pass on, the error of the estimate for the present net corrects it.
    set error 0.0
    if {[info exists chosen($name)]} {
      lassign $chosen($name) arrival x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set error [expr {$gate_arrival - ($arrival + 20.0 + 0.5 * $distance)}]
    }

    set best ""
    foreach candidate $tree_nets {
      lassign $candidate net arrival x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      set cost [expr {abs($arrival + 20.0 + 0.5 * $distance + $error - $target)}]
      if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost $arrival $x $y] }
    }
    lassign $best net cost arrival x y
    set chosen($name) [list $arrival $x $y]

    if {![dict exists $gate_drivers [$net getName]]} {
      set driver_name clkgate_driver_[dict size $gate_drivers]
      set driver [odb::dbInst_create $block $driver_master $driver_name]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      [$driver findITerm A] connect $net
      set driver_net [odb::dbNet_create $block ${driver_name}_net]
      $driver_net setSigType CLOCK
      [$driver findITerm Y] connect $driver_net
      dict set gate_drivers [$net getName] $driver_net
    }
    set driver_net [dict get $gate_drivers [$net getName]]
    set clock_iterm [$gate findITerm CLK]
    if {[$clock_iterm getNet] eq $driver_net} continue
    lappend emptied [[$clock_iterm getNet] getName]
    $clock_iterm disconnect
    $clock_iterm connect $driver_net
    puts [format "cts: pass %d, %s clock from %s (driver at %.1f ps, target %.1f ps, SRAM was at %.1f ps, flops' middle %.1f ps)" \
      $pass [$gate getName] [$net getName] $arrival $target $sram_arrival $flop_middle]
  }
  estimate_parasitics -placement
}

# The passes can overshoot, and the last one is not seen: each gate goes back to the clock net
# of its best pass, and the stage fails if an SRAM stays more than 15 ps from the middle.
rxdfe_note_choices $block $flop_middle
set restored 0
foreach entry $::rxdfe_sram_clocks {
  lassign $entry name net_name
  set gate [rxdfe_sram_gate $block $net_name]
  set clock_iterm [$gate findITerm CLK]
  lassign [dict get $best_choice $name] distance best_net
  if {[[$clock_iterm getNet] getName] ne $best_net} {
    lappend emptied [[$clock_iterm getNet] getName]
    $clock_iterm disconnect
    $clock_iterm connect [$block findNet $best_net]
    incr restored
  }
}
estimate_parasitics -placement
set worst 0.0
foreach entry $::rxdfe_sram_clocks {
  lassign $entry name net_name
  set distance [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $flop_middle}]
  puts [format "cts: %s clocked %+.1f ps from the flops' middle" $name $distance]
  set worst [expr {max($worst, abs($distance))}]
}
puts [format "cts: %d gates returned to their best net; SRAMs within %.1f ps of the flops' middle" $restored $worst]
# The register gates leave the gated flops up to about 30 ps after the ungated ones, so
# 15 ps keeps an SRAM inside the flops' spread.
if {$worst > 15.0} {
  utl::error FLW 731 [format "an SRAM clock lies %.1f ps from the flops' middle (at most 15 ps)" $worst]
}

# Buffers left without loads are removed from the leaves up.
set removed 0
while {[llength $emptied]} {
  set emptied [lassign $emptied name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend emptied [$input getName]
  incr removed
}
puts "cts: $removed buffers of the gate tree removed"
estimate_parasitics -placement

# The SDC counts port budgets from the built tree, so it is read again now.
set ::clock_tree_built 1
read_sdc $::env(RXDFE_SDC)

# capture lanes
# The port buffers, the lane nets and the capture clock nets are kept from repair, so that
# hold repair adds no buffer to a lane.
foreach port {0 1 2 3} {
  foreach lane [concat [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { set bit "rx${port}_data\[$bit\]" }] rx${port}_frame] {
    set pin_net [[$block findBTerm $lane] getNet]
    $pin_net setDoNotTouch 1
    foreach iterm [$pin_net getITerms] {
      set buffer [$iterm getInst]
      $buffer setDoNotTouch 1
      [[$buffer findITerm Y] getNet] setDoNotTouch 1
    }
  }
}
foreach entry $::rxdfe_capture_clocks {
  set buffer [$block findInst [lindex $entry 1]]
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}

# scan chains, ordered again on the built tree before hold repair
source $::env(RXDFE_FLOW)/scan_reorder.tcl
estimate_parasitics -placement

source $::env(RXDFE_FLOW)/hold_buffers.tcl
set hold_before [rxdfe_hold_names $block]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# timing after the tree
set report [open $::env(REPORTS_DIR)/4_cts_timing.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    set line [format "cts %s %s wns %.1f ps tns %.1f ps" $corner [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    puts $line
    puts $report $line
  }
}
set line [rxdfe_hold_line $block $hold_before]
puts "cts: $line"
puts $report $line
close $report
