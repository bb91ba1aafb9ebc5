# OpenSTA reads the logical netlist and the mode's written SDC. The SDC must read without a
# message, name the five clocks at the mode's periods, and leave no endpoint unconstrained.
if {[info commands suppress_message] eq ""} { proc suppress_message {args} {} }
set corner SS
source $::env(RXDFE_ROOT)/scripts/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design rxdfe

sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} error]
set messages [sta::redirect_string_end]
if {$failed} {
  puts "FAIL: read_sdc stopped: $error"
  exit 1
}
set misses 0
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$warnings} {
  puts [string trim $messages]
  puts "FAIL: $warnings messages while reading [file tail $::env(SDC)]"
  incr misses
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in
# shift every gated register would read as unclocked. The case on scan_en is lifted for the
# endpoint check, which then also times capture paths, and the scan enable pins that this
# frees count as reached from the static scan_en.
set static {}
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  lappend static scan_en
  puts "note: scan_en is left free for check_setup, since OpenSTA stops the clock at gates whose SE is held at 1"
}

set periods [dict create func {core_clk 1000 rxclk0 2034.5 rxclk1 2034.5 rxclk2 2034.5 rxclk3 2034.5} \
  shift {core_clk 10000 rxclk0 10000 rxclk1 10000 rxclk2 10000 rxclk3 10000}]
set found [dict create]
foreach clock [all_clocks] {
  dict set found [get_name $clock] [format %.1f [get_property $clock period]]
}
dict for {clock period} [dict get $periods $::env(MODE)] {
  if {![dict exists $found $clock] || abs([dict get $found $clock] - $period) > 0.01} {
    puts "FAIL: $clock should have a period of $period ps, found [expr {[dict exists $found $clock] ? [dict get $found $clock] : "none"}]"
    incr misses
  }
}
puts "clocks: $found"

# OpenSTA counts an endpoint reached only from an asynchronous input as unconstrained, even
# under set_max_delay from that input. Such an endpoint passes when every start point of its
# paths is a port that a set_max_delay of this SDC names.
set source [open $::env(SDC)]
set statements [split [string map {"\\\n" " "} [read $source]] \n]
close $source
set bounded {}
foreach statement $statements {
  if {![string match set_max_delay* $statement]} continue
  foreach {-> name} [regexp -all -inline {get_ports \{([^\}]+)\}} $statement] { lappend bounded $name }
}
set bounded [concat $bounded $static]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
set unexplained {}
foreach line [split $report \n] {
  if {[string match Warning* $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend unexplained $line
    continue
  }
  set paths [find_timing_paths -to $pin -unconstrained -path_delay max -endpoint_path_count 1000 -unique_paths_to_endpoint]
  set starts [lsort -unique [lmap path $paths { get_full_name [get_property $path startpoint] }]]
  set outside [lmap start $starts { if {$start in $bounded} continue; set start }]
  if {[llength $starts] && ![llength $outside]} {
    puts "note: $name is reached only from $starts, under set_max_delay, which check_setup does not count"
  } else {
    lappend unexplained $line
  }
}
if {[llength $unexplained]} {
  puts [join [lrange $unexplained 0 20] \n]
  puts "FAIL: check_setup is not clean"
  incr misses
}

if {$misses} {
  puts "sdc read back: FAIL, [file tail $::env(SDC)]"
  exit 1
}
puts "sdc read back: pass, [file tail $::env(SDC)]"
