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

# clock buffers far from their loads
# The builder leaves some buffers of the last levels at their branch point, up to 60 um from
# a group of leaf buffers, which then see edges of over 100 ps at SS. A buffer whose farthest
# load comes 20 um nearer from the centroid of its loads is moved there, so that its input
# net carries the long wire.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] x y
  set reach 0
  set reach_moved 0
  foreach load_x $xs load_y $ys {
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    set reach_moved [expr {max($reach_moved, abs($load_x - $cx) + abs($load_y - $cy))}]
  }
  if {$reach - $reach_moved < 20 * $dbu} continue
  $inst setLocation [expr {$cx - [[$inst getMaster] getWidth] / 2}] $cy
  incr moved
}
puts "cts: $moved clock buffers moved to their loads"
estimate_parasitics -placement

# Groups items by place, joining the two groups of the smallest joint box first, while a group
# holds at most limit items and spans at most span (half perimeter). Each item is {x y value}.
proc rxdfe_groups {items limit span} {
  set groups [lmap item $items { lassign $item x y value; list $x $y $x $y [list $value] }]
  while {1} {
    set best ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] ax0 ay0 ax1 ay1 a
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        lassign [lindex $groups $j] bx0 by0 bx1 by1 b
        if {[llength $a] + [llength $b] > $limit} continue
        set box [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set size [expr {[lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]}]
        if {$size > $span} continue
        if {$best eq "" || $size < [lindex $best 0]} { set best [list $size $i $j $box] }
      }
    }
    if {$best eq ""} break
    lassign $best size i j box
    set merged [concat [lindex $groups $i 4] [lindex $groups $j 4]]
    set groups [lreplace $groups $j $j]
    set groups [lreplace $groups $i $i [concat $box [list $merged]]]
  }
  lmap group $groups { lindex $group 4 }
}

# register clock gates
# The builder spreads one gate's flops over about eight of its leaves, so one gate would
# drive flops from several leaf clusters over 35 um. Each gate's flops are grouped again
# by place, at most RXDFE_GATE_SPAN um across (half perimeter) and 24 flops, and each
# group gets a copy of the gate at its centroid, on the enable and scan_en nets of the gate.
set emptied {}
set gate_sizes [dict create]
set branches [dict create]
set copies 0
foreach entry $::rxdfe_register_gates {
  lassign $entry name pins
  set gate [$block findInst $name]
  set items {}
  foreach pin $pins {
    lassign $pin flop_name mterm
    set iterm [[$block findInst $flop_name] findITerm $mterm]
    lassign [$iterm getAvgXY] found x y
    lappend items [list $x $y $iterm]
  }

  set gated [[$gate findITerm GCLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set scan_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach flops [rxdfe_groups $items 24 [expr {round($::env(RXDFE_GATE_SPAN) * $dbu)}]] {
    # the net above the leaf buffers of most of the group's flops
    set leaves [dict create]
    set sx 0
    set sy 0
    foreach iterm $flops {
      dict incr leaves [[$iterm getNet] getName]
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    set leaf ""
    dict for {net count} $leaves {
      if {$leaf eq "" || $count > [dict get $leaves $leaf]} { set leaf $net }
    }
    set branch [$block findNet $leaf]
    foreach iterm [$branch getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set branch [[[$iterm getInst] findITerm A] getNet]
      }
    }

    set count [llength $flops]
    set size [expr {$count <= 5 ? "ICGx2_ASAP7_75t_SL" : ($count <= 10 ? "ICGx3_ASAP7_75t_SL" : ($count <= 16 ? "ICGx4_ASAP7_75t_SL" : "ICGx5_ASAP7_75t_SL"))}]
    set master [[$block getDataBase] findMaster $size]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $master
      set net $gated
    } else {
      set copy [odb::dbInst_create $block $master "${name}_copy$index"]
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $scan_enable
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      incr copies
    }
    $copy setLocation [expr {$sx / $count - [[$copy getMaster] getWidth] / 2}] [expr {$sy / $count}]
    $copy setPlacementStatus PLACED
    dict incr gate_sizes $size
    dict lappend branches [$branch getName] [list [expr {$sx / $count}] [expr {$sy / $count}] $copy]
    foreach iterm $flops {
      lappend emptied [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $net
    }
    incr index
  }
}

# gate drivers
# A gate's clock pin goes on the net that feeds the leaf buffer of most of its flops, so the
# gate takes the place of that buffer. Where more than four gates would load one such net,
# they hang in groups of at most RXDFE_GATES_PER_DRIVER within 30 um on a BUFx12f of their
# own at their centroid. The buffer hangs on the net above, in place of the feed buffer.
set register_driver [[$block getDataBase] findMaster BUFx12f_ASAP7_75t_SL]
set drivers 0
dict for {feed_name items} $branches {
  set feed [$block findNet $feed_name]
  if {[llength $items] <= 4} {
    foreach item $items {
      [[lindex $item 2] findITerm CLK] connect $feed
    }
    continue
  }
  set above $feed
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set above [[[$iterm getInst] findITerm A] getNet]
    }
  }
  foreach gates [rxdfe_groups $items $::env(RXDFE_GATES_PER_DRIVER) [expr {30 * $dbu}]] {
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
    set net [odb::dbNet_create $block regclk_driver_${drivers}_net]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach gate $gates {
      [$gate findITerm CLK] connect $net
    }
    incr drivers
  }
}
puts "cts: [llength $::rxdfe_register_gates] register clock gates and $copies copies in place of leaf buffers on $drivers drivers, cells $gate_sizes"
estimate_parasitics -placement

# The copies load the enable and scan_en nets, which case analysis keeps from repair.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design_helper
set_case_analysis 0 [get_ports {test_mode scan_en}]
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
