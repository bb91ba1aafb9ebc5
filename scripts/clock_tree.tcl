source [file join [file dirname [info script]] read_design.tcl]

# Insertion and skew are figures of the tree. The derates come on top of them in the stage
# budget, so they are taken off here.
unset_timing_derate

set insertion_limit 350.0
set skew_limit 80.0

# A tree builder leaves a few tens of sinks on a leaf net. A clock net with more sinks than
# this, or a sink on the port's own net, means that no tree has been built there.
set leaf_limit 64

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}

# Clock pins below each clock port, traced through buffers, delay cells and clock gates in
# the database, so that a flop whose gate passes no edge in the timer still counts. The tree
# builder's dummy loads are inverters and buffers without a load.
set block [ord::get_db_block]
# Returns the count of clock pins and of gates, and the timer's names of the nets below a gate.
proc clock_pins {block port} {
  set pins 0
  set gates 0
  set gated_nets [dict create]
  set pending [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gated
    if {$gated} { dict set gated_nets [get_full_name [sta::find_net [$net getName]]] 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output_pin [$inst findITerm Y]
      if {$output_pin ne "NULL"} {
        set output [$output_pin getNet]
        if {$output ne "NULL"} { lappend pending [list $output $gated] }
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {[[$iterm getMTerm] getName] eq "CLK" && $output ne "NULL"} {
          lappend pending [list $output 1]
          incr gates
        }
      } else {
        incr pins
      }
    }
  }
  return [list $pins $gates $gated_nets]
}

set misses 0
foreach clock {core_clk rxclk0 rxclk1 rxclk2 rxclk3} {
  set sinks {}
  set memories 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[string match ICG* [get_name $cell]]} continue
    lappend sinks $pin
    if {[get_property $cell is_memory]} { incr memories }
  }
  if {![llength $sinks]} {
    puts "FAIL: $clock reaches no flop or SRAM clock pin"
    incr misses
    continue
  }

  lassign [clock_pins $block $clock] traced gates gated_nets
  if {[llength $sinks] != $traced} {
    puts "FAIL: $clock reaches [llength $sinks] flop and SRAM clock pins in the timer, but $traced in the netlist"
    incr misses
    continue
  }

  # Every SRAM is clocked by core_clk through its gate.
  set expected [expr {$clock eq "core_clk" ? $macros : 0}]
  if {$memories != $expected} {
    puts "FAIL: $clock reaches $memories SRAM clock pins, not $expected"
    incr misses
    continue
  }

  # tree
  set port_net [get_full_name [[[sta::get_port_pin [get_ports $clock]] term] net]]
  set leaves [dict create $port_net 0]
  foreach pin $sinks { dict incr leaves [get_full_name [get_nets -of_objects $pin]] }
  set direct [dict get $leaves $port_net]
  dict unset leaves $port_net
  set widest [tcl::mathfunc::max $direct {*}[dict values $leaves]]
  if {$direct || $widest > $leaf_limit} {
    puts "FAIL: $clock has no built tree, with $direct sinks on the port net and up to $widest on one net\
      (a tree leaves at most $leaf_limit)"
    incr misses
    continue
  }

  # arrivals
  set latest ""
  set earliest ""
  set unreached 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      incr unreached
      continue
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
  }
  if {$unreached} {
    puts "FAIL: $clock has no arrival at $unreached of [llength $sinks] sinks"
    incr misses
    continue
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "%s at %s: %d sinks (%d SRAMs) on %d leaf nets, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
    $clock $corner [llength $sinks] $memories [dict size $leaves] $insertion [lindex $latest 1] [lindex $earliest 0] \
    [lindex $earliest 1] $skew]

  # sinks behind clock gates, which count in the skew above like the others
  if {$gates} {
    set gated {}
    set ungated {}
    set slews {gated {0 ""} ungated {0 ""}}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      set kind [expr {[dict exists $gated_nets [get_full_name [get_nets -of_objects $pin]]] ? "gated" : "ungated"}]
      lappend $kind $arrival
      if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
      set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
      if {$slew > [lindex [dict get $slews $kind] 0]} { dict set slews $kind [list $slew [get_full_name $pin]] }
    }
    set gated_range [list [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]
    set ungated_range [list [tcl::mathfunc::min {*}$ungated] [tcl::mathfunc::max {*}$ungated]]
    puts [format "%s at %s: %d sinks behind %d clock gates at %.1f to %.1f ps (spread %.1f ps), %d others at %.1f to %.1f ps (spread %.1f ps)" \
      $clock $corner [llength $gated] $gates {*}$gated_range [expr {[lindex $gated_range 1] - [lindex $gated_range 0]}] \
      [llength $ungated] {*}$ungated_range [expr {[lindex $ungated_range 1] - [lindex $ungated_range 0]}]]
    puts [format "%s at %s: worst flop clock slew %.1f ps behind gates at %s, %.1f ps elsewhere at %s" \
      $clock $corner {*}[dict get $slews gated] {*}[dict get $slews ungated]]
  }

  # Only core_clk has limits. The rxclk figures are reported.
  if {$clock ne "core_clk"} continue
  if {$corner eq "SS"} {
    set verdict [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr misses }
    puts [format "%s: core_clk insertion %.1f ps at SS (limit %.0f ps)" $verdict $insertion $insertion_limit]
  }
  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr misses }
  puts [format "%s: core_clk skew %.1f ps at %s (limit %.0f ps)" $verdict $skew $corner $skew_limit]
}

if {$misses} {
  puts "clock tree: $misses failures at $corner"
  exit 1
}
puts "clock tree: pass at $corner"
