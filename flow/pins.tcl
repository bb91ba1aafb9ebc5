set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Returns the track of a layer nearest to a position in um, and the track step, both in
# database units. A horizontal layer's tracks lie at fixed y, a vertical layer's at fixed x.
proc nearest_track {block layer_name position} {
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 702 "no routing tracks on $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    set tracks [$grid getGridX]
    lassign [$grid getGridPatternX 0] origin count step
  }
  set target [expr {round($position * [$block getDefUnits])}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} { set best $track }
  }
  list $best $step
}

# pin shapes
# place_pin centres a shape on its location, so the location stands half a pin length inside
# the edge. Each shape then runs from the edge inwards and no metal lies outside the die.
set pin_width 0.024
set pin_length 0.192
foreach layer_name {M4 M5} {
  set layer [[$block getTech] findLayer $layer_name]
  if {[$layer hasArea] && $pin_width * $pin_length < [$layer getArea]} {
    utl::error FLW 704 "pin shape $pin_width x $pin_length um is under the minimum area of $layer_name ([$layer getArea] um2)"
  }
}
set inset [expr {$pin_length / 2}]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# Places a row of pins along one edge, from start in steps of pitch. The row starts on the
# track nearest to start, and the pitch must be a whole number of tracks, so that every
# pin is centred on a track of its layer.
proc place_row {names side start pitch} {
  upvar block block dbu dbu die_left die_left die_bottom die_bottom die_width die_width die_height die_height
  upvar pin_width pin_width pin_length pin_length inset inset
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  lassign [nearest_track $block $layer $start] first step
  set pitch [expr {round($pitch * $dbu)}]
  if {$pitch % $step} {
    utl::error FLW 703 "pin pitch [expr {$pitch / double($dbu)}] um is not a whole number of $layer tracks"
  }
  set position $first
  foreach name $names {
    set at [expr {$position / double($dbu)}]
    switch $side {
      west { set location [list [expr {$die_left + $inset}] $at] }
      east { set location [list [expr {$die_width - $inset}] $at] }
      north { set location [list $at [expr {$die_height - $inset}]] }
      south { set location [list $at [expr {$die_bottom + $inset}]] }
    }
    set size [expr {$side in {west east} ? [list $pin_length $pin_width] : [list $pin_width $pin_length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr position $pitch
  }
}

# antenna ports
# Each port is one group with its clock in the middle, port 0 southmost, at 1/9, 3/9, 6/9
# and 8/9 of the height, so that each lane lies between its two ports.
set antenna_pitch 0.576
foreach port {0 1 2 3} ninths {1 3 6 8} {
  set names {}
  foreach bit {0 1 2 3 4 5} { lappend names "rx${port}_data\[$bit\]" }
  lappend names rx${port}_frame rxclk$port rx${port}_rst_n
  foreach bit {6 7 8 9 10 11} { lappend names "rx${port}_data\[$bit\]" }
  set centre [expr {$core_bottom + ($core_top - $core_bottom) * $ninths / 9.0}]
  place_row $names west [expr {$centre - 7 * $antenna_pitch}] $antenna_pitch
}

# output stream, in the band between the two SRAM banks
set names {}
foreach bit [lsort -integer [lmap pin [get_ports m_axis_tdata*] { regsub {.*\[(\d+)\]} [get_name $pin] {\1} }]] {
  lappend names "m_axis_tdata\[$bit\]"
}
lappend names m_axis_tlast m_axis_tvalid m_axis_tready
set stream_pitch 0.288
set middle [expr {($core_bottom + $core_top) / 2.0}]
place_row $names east [expr {$middle - ([llength $names] - 1) * $stream_pitch / 2.0}] $stream_pitch

# north edge: register port, core clock and reset near x = 60, gain port and slot strobe
set names {cfg_req cfg_write}
foreach bit [lsort -integer [lmap pin [get_ports cfg_addr*] { regsub {.*\[(\d+)\]} [get_name $pin] {\1} }]] { lappend names "cfg_addr\[$bit\]" }
foreach bit [lsort -integer [lmap pin [get_ports cfg_wdata*] { regsub {.*\[(\d+)\]} [get_name $pin] {\1} }]] { lappend names "cfg_wdata\[$bit\]" }
lappend names cfg_ack
foreach bit [lsort -integer [lmap pin [get_ports cfg_rdata*] { regsub {.*\[(\d+)\]} [get_name $pin] {\1} }]] { lappend names "cfg_rdata\[$bit\]" }
set register_pitch 0.672
place_row $names north [expr {58.5 - [llength $names] * $register_pitch}] $register_pitch

place_row {core_clk rst_n} north 59.52 0.96

set names {rf_gain_valid rf_gain_antenna[0] rf_gain_antenna[1]}
foreach bit {0 1 2 3 4} { lappend names "rf_gain_index\[$bit\]" }
foreach bit [lsort -integer [lmap pin [get_ports rf_gain_sample*] { regsub {.*\[(\d+)\]} [get_name $pin] {\1} }]] { lappend names "rf_gain_sample\[$bit\]" }
lappend names slot_strobe
place_row $names north 62.4 0.672

# south edge: test pins, chain by chain from the west
set names {test_mode scan_en}
foreach chain [lsort -integer [lmap pin [get_ports scan_in*] { regsub {.*\[(\d+)\]} [get_name $pin] {\1} }]] {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $names south 10.08 0.96
