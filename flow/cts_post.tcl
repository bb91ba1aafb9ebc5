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
# clocks the SRAMs a gate tree and a gate delay after their flops. Each gate is clocked
# instead from the register tree net whose arrival leads the middle of the flops' arrivals
# by the gate's delay, and the emptied gate tree is removed.
proc rxdfe_flop_middle {} {
  set latest 0.0
  set earliest 1e30
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  expr {($latest + $earliest) / 2}
}
set flop_middle [rxdfe_flop_middle]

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

# Each SRAM gate takes its clock through a driver of its own, placed beside the chosen tree
# net's driver so that the tree keeps its load, and a repeater beside the gate, since the
# gate's delay grows with the edge it sees and the wire can run 150 um. Gates that shared a
# driver moved each other's delay.
proc rxdfe_sram_gate {block net_name} {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

set database [$block getDataBase]
set index 0
foreach entry $::rxdfe_sram_clocks {
  lassign $entry name net_name
  set gate [rxdfe_sram_gate $block $net_name]
  set clock_iterm [$gate findITerm CLK]
  lappend emptied [[$clock_iterm getNet] getName]
  $clock_iterm disconnect

  set driver [odb::dbInst_create $block [$database findMaster BUFx12f_ASAP7_75t_SL] clkgate_driver_$index]
  set driver_net [odb::dbNet_create $block clkgate_driver_${index}_net]
  $driver_net setSigType CLOCK
  [$driver findITerm Y] connect $driver_net

  set repeater [odb::dbInst_create $block [$database findMaster BUFx6f_ASAP7_75t_SL] clkgate_repeater_$index]
  lassign [$gate getLocation] x y
  $repeater setLocation [expr {$x - [[$repeater getMaster] getWidth]}] $y
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $driver_net
  set repeater_net [odb::dbNet_create $block clkgate_repeater_${index}_net]
  $repeater_net setSigType CLOCK
  [$repeater findITerm Y] connect $repeater_net
  $clock_iterm connect $repeater_net

  set sram_chain($name) [list $driver $repeater $gate]
  incr index
}

# Moves an SRAM's driver onto a tree net, beside the net's driver.
proc rxdfe_hang {driver candidate} {
  lassign $candidate net arrival x y
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

# nearest tree net as a start
foreach entry $::rxdfe_sram_clocks {
  lassign $entry name net_name
  lassign $sram_chain($name) driver repeater gate
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach candidate $tree_nets {
    lassign $candidate net arrival x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
  }
  rxdfe_hang $driver [lindex $best 1]
  set current($name) [lindex $best 1]
}
estimate_parasitics -placement

# The repeater's cell can delay an SRAM by up to about 25 ps and can't hasten it, so each
# SRAM is first led by 2 to 24 ps with the fastest repeater. Each pass reads the tree nets'
# arrivals and the middle again, since every driver loads its net, and each SRAM keeps the
# net of its best pass.
set best_choice [dict create]
foreach pass {1 2 3 4 5 6 7 8} {
  set flop_middle [rxdfe_flop_middle]
  set tree_nets [lmap candidate $tree_nets {
    lassign $candidate net arrival x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set arrival [get_property [get_pins [[$iterm getInst] getName]/Y] arrival_max_rise] }
    }
    list $net $arrival $x $y
  }]
  foreach candidate $tree_nets { set arrival_of([lindex $candidate 0]) [lindex $candidate 1] }
  set moved 0
  foreach entry $::rxdfe_sram_clocks {
    lassign $entry name net_name
    lassign $sram_chain($name) driver repeater gate
    set error [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $flop_middle}]
    set miss [expr {abs($error + 13.0)}]
    if {![dict exists $best_choice $name] || $miss < [lindex [dict get $best_choice $name] 0]} {
      dict set best_choice $name [list $miss $current($name)]
    }
    if {$error >= -24.0 && $error <= -2.0} continue

    # The SRAM moves with the net's arrival and with 0.5 ps/um of wire to the gate.
    lassign $current($name) net arrival x y
    set arrival $arrival_of($net)
    lassign [$gate getLocation] gate_x gate_y
    set wire [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set best ""
    foreach candidate $tree_nets {
      lassign $candidate other other_arrival other_x other_y
      set other_wire [expr {(abs($other_x - $gate_x) + abs($other_y - $gate_y)) / double($dbu)}]
      set cost [expr {abs($error + $other_arrival - $arrival + 0.5 * ($other_wire - $wire) + 13.0)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $candidate] }
    }
    set candidate [lindex $best 1]
    if {[lindex $candidate 0] eq $net} continue
    rxdfe_hang $driver $candidate
    set current($name) $candidate
    incr moved
  }
  puts "cts: SRAM clock pass $pass, $moved drivers moved"
  estimate_parasitics -placement
  if {!$moved} break
}
foreach entry $::rxdfe_sram_clocks {
  set name [lindex $entry 0]
  set candidate [lindex [dict get $best_choice $name] 1]
  if {[lindex $candidate 0] eq [lindex $current($name) 0]} continue
  rxdfe_hang [lindex $sram_chain($name) 0] $candidate
  set current($name) $candidate
}
estimate_parasitics -placement

# The repeater's cell then trims the lead, at an edge of at most 40 ps on the gate's clock
# pin. A repeater loads only its own driver, so every repeater takes each cell of the ladder
# at once and the parasitics are estimated once a cell.
set ladder {}
foreach vt {SL L R} {
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
    set master [$database findMaster BUFx${size}_ASAP7_75t_$vt]
    if {$master ne "NULL"} { lappend ladder $master }
  }
}
set trim [dict create]
foreach master $ladder {
  foreach entry $::rxdfe_sram_clocks {
    lassign $sram_chain([lindex $entry 0]) driver repeater gate
    $repeater swapMaster $master
  }
  estimate_parasitics -placement
  set flop_middle [rxdfe_flop_middle]
  foreach entry $::rxdfe_sram_clocks {
    set name [lindex $entry 0]
    lassign $sram_chain($name) driver repeater gate
    set error [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $flop_middle}]
    set slew [get_property [get_pins [$gate getName]/CLK] slew_max]
    if {$slew > 40.0} continue
    if {![dict exists $trim $name] || abs($error) < abs([lindex [dict get $trim $name] 0])} {
      dict set trim $name [list $error $master]
    }
  }
}
foreach entry $::rxdfe_sram_clocks {
  set name [lindex $entry 0]
  lassign $sram_chain($name) driver repeater gate
  $repeater swapMaster [lindex [dict get $trim $name] 1]
}
estimate_parasitics -placement

set flop_middle [rxdfe_flop_middle]
set worst 0.0
foreach entry $::rxdfe_sram_clocks {
  lassign $entry name net_name
  lassign $sram_chain($name) driver repeater gate
  set distance [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $flop_middle}]
  puts [format "cts: %s clocked %+.1f ps from the flops' middle, from %s through %s, edge %.1f ps at the gate" \
    $name $distance [[lindex $current($name) 0] getName] [[$repeater getMaster] getName] [get_property [get_pins [$gate getName]/CLK] slew_max]]
  set worst [expr {max($worst, abs($distance))}]
}
puts [format "cts: SRAMs within %.1f ps of the flops' middle" $worst]
if {$worst > 10.0} {
  utl::error FLW 731 [format "an SRAM clock lies %.1f ps from the flops' middle (at most 10 ps)" $worst]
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
