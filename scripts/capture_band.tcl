source [file join [file dirname [info script]] read_design.tcl]

set limit 50.0

# SS is read as setup sees a lane (late data, early clock) and FF as hold sees it (early
# data, late clock), so that a lane's band value is the part of its slack that the layout
# sets.
set data_side [dict get {SS max FF min} $corner]
set clock_side [dict get {SS min FF max} $corner]

# Returns the register input that a port reaches through buffers alone.
proc capture_pin {port} {
  set net [[[sta::get_port_pin $port] term] net]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      error "[get_full_name $port] reaches [llength $loads] loads on [get_full_name $net]"
    }
    set cell [get_cells -of_objects $loads]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      return $loads
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}

# Returns the delay from the port to the pin for one data edge.
proc data_delay {port pin side edge} {
  set path [find_timing_paths -from $port -${edge}_to $pin -path_delay $side]
  if {$path eq ""} {
    error "no $side path from [get_full_name $port] to [get_full_name $pin]"
  }
  set points [get_property $path points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

set output [open $::env(OUT) w]
puts $output "corner,port,lane,flop,delay_ps,insertion_ps,band_ps,spread_ps,limit_ps"
set misses 0
foreach port {0 1 2 3} {
  set lanes [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { set bit "rx${port}_data\[$bit\]" }]
  lappend lanes rx${port}_frame
  set rows {}
  foreach lane $lanes {
    set pin_port [get_ports $lane]
    set data_pin [capture_pin $pin_port]
    set flop [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock"]
    if {[llength $clock_pin] != 1} {
      error "$lane ends on [get_full_name $data_pin], which is no flop input"
    }

    set delays [lmap edge {rise fall} { data_delay $pin_port $data_pin $data_side $edge }]
    set delay [tcl::mathfunc::$data_side {*}$delays]
    set insertion [get_property $clock_pin arrival_${clock_side}_rise]
    if {$insertion eq "" || $insertion > 1e20} {
      error "rxclk$port does not reach [get_full_name $clock_pin]"
    }
    lappend rows [list $lane [get_full_name $flop] $delay $insertion [expr {$delay - $insertion}]]
  }

  set bands [lmap row $rows { lindex $row 4 }]
  set spread [expr {[tcl::mathfunc::max {*}$bands] - [tcl::mathfunc::min {*}$bands]}]
  foreach row $rows {
    lassign $row lane flop delay insertion band
    puts $output [format "%s,%d,%s,%s,%.2f,%.2f,%.2f,%.2f,%.1f" $corner $port $lane $flop \
      $delay $insertion $band $spread $limit]
  }
  set verdict [expr {$spread <= $limit ? "pass" : "FAIL"}]
  if {$spread > $limit} { incr misses }
  puts [format "%s: capture band port %d at %s %.1f ps (limit %.0f ps), bands %.1f to %.1f ps" \
    $verdict $port $corner $spread $limit [tcl::mathfunc::min {*}$bands] [tcl::mathfunc::max {*}$bands]]
}
close $output

if {$misses} {
  puts "capture band: $misses of 4 ports over $limit ps at $corner"
  exit 1
}
puts "capture band: all 4 ports within $limit ps at $corner"
