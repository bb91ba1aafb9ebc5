# OpenSTA reads the timing model alone. Every signal pin of the database must be on the
# cell, each budgeted input must have setup and hold against its clock, each budgeted output
# a clock-to-output arc, and each clock pin its insertion (min and max clock tree path).
set corner $::env(CORNER)
set name rxdfe_[string tolower $corner]
read_liberty $::env(LIB)
set cell [get_lib_cells -quiet $name/rxdfe]
if {![llength $cell]} {
  puts "FAIL: [file tail $::env(LIB)] has no cell $name/rxdfe"
  exit 1
}

set misses 0
proc judge {condition message} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr misses
  }
}

# operating point
set source [open $::env(LIB)]
regexp {nom_voltage\s*:\s*([0-9.]+)} [read $source] -> voltage
close $source
judge {$voltage == [dict get {SS 0.63 FF 0.77} $corner]} "nominal voltage $voltage V at $corner"

# pins
set expected {}
set source [open $::env(PINS)]
gets $source
while {[gets $source line] >= 0} {
  lassign [split $line ,] pin direction use
  if {$use eq "signal"} { dict set expected $pin $direction }
}
close $source
set found [dict create]
foreach lib_pin [get_lib_pins $name/rxdfe/*] {
  dict set found [get_name $lib_pin] [get_property $lib_pin direction]
}
set wrong {}
foreach pin [dict keys $expected] {
  if {![dict exists $found $pin] || [dict get $found $pin] ne [dict get $expected $pin]} { lappend wrong $pin }
}
judge {![llength $wrong]} "[dict size $expected] signal pins with their directions (wrong or missing: [join [lrange $wrong 0 4] ", "])"

# arcs by role, as {role pin} -> related clocks
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  dict lappend arcs [list [$arc_set role] [get_name [$arc_set to]]] [expr {$from eq "NULL" ? "" : [get_name $from]}]
}
proc has {role pin clock} {
  set key [list $role $pin]
  expr {[dict exists $::arcs $key] && $clock in [dict get $::arcs $key]}
}

set inputs {}
set outputs {}
foreach pin [dict keys $expected] {
  if {[regexp {^rx(\d)_(data\[\d+\]|frame|rst_n)$} $pin -> port]} {
    lappend inputs $pin rxclk$port
  } elseif {$pin in {m_axis_tready slot_strobe}} {
    lappend inputs $pin core_clk
  } elseif {[regexp {^(m_axis_tdata\[|m_axis_tlast$|m_axis_tvalid$|rf_gain_)} $pin]} {
    lappend outputs $pin core_clk
  }
}
set missing {}
foreach {pin clock} $inputs {
  if {![has setup $pin $clock] || ![has hold $pin $clock]} { lappend missing $pin }
}
judge {![llength $missing]} "[expr {[llength $inputs] / 2}] budgeted inputs with setup and hold against their clock\
  (missing: [join [lrange $missing 0 4] ", "])"
set missing {}
foreach {pin clock} $outputs {
  if {![has "Reg Clk to Q" $pin $clock]} { lappend missing $pin }
}
judge {![llength $missing]} "[expr {[llength $outputs] / 2}] budgeted outputs with a clock-to-output arc\
  (missing: [join [lrange $missing 0 4] ", "])"
foreach clock {core_clk rxclk0 rxclk1 rxclk2 rxclk3} {
  judge {[dict exists $arcs [list "min clock tree path" $clock]] && [dict exists $arcs [list "max clock tree path" $clock]]} \
    "$clock carries its insertion (min and max clock tree path)"
}
set counts [dict create]
dict for {key clocks} $arcs { dict incr counts [lindex $key 0] [llength $clocks] }
puts "arcs: $counts"

if {$misses} {
  puts "liberty read back: FAIL, [file tail $::env(LIB)]"
  exit 1
}
puts "liberty read back: pass, [file tail $::env(LIB)]"
