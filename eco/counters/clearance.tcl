read_db $::env(CLEARANCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(CLEARANCE_OUT)
set site_width 54

# probe window, in dbu, and the margin of kept cells around it
lassign {60000 60000 110000 110000} window_x0 window_y0 window_x1 window_y1
if {[info exists ::env(CLEARANCE_WINDOW)]} {
  lassign $::env(CLEARANCE_WINDOW) window_x0 window_y0 window_x1 window_y1
}
set margin 3000

# masters under test
set masters {
  INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L AO21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OA211x2_ASAP7_75t_R TIEHIx1_ASAP7_75t_L
  TIELOx1_ASAP7_75t_L AO222x2_ASAP7_75t_R
}
set distances {0 1 2}
set right_decap [$db findMaster DECAPx2_ASAP7_75t_L]
set filler_master [$db findMaster FILLERxp5_ASAP7_75t_L]

# crop
# Pin access of the whole block takes about 10 minutes at 4 threads, so every cell outside
# the window and its margin is removed, with every signal wire.
# Kept wires: a net whose pins all stay in the window keeps its routing when
# CLEARANCE_KEEP_WIRES is 1, as in an incremental route. Every other net loses it.
set keep_wires [expr {[info exists ::env(CLEARANCE_KEEP_WIRES)] ? $::env(CLEARANCE_KEEP_WIRES) : 0}]
set pins_before [dict create]
foreach net [$block getNets] {
  $net setDoNotTouch 0
  dict set pins_before [$net getName] [llength [$net getITerms]]
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $window_x0 - $margin && [$box xMax] <= $window_x1 + $margin &&
      [$box yMin] >= $window_y0 - $margin && [$box yMax] <= $window_y1 + $margin} continue
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  set whole [expr {[llength [$net getITerms]] == [dict get $pins_before [$net getName]] && [llength [$net getBTerms]] == 0}]
  if {$wire ne "NULL" && !($keep_wires && $whole)} { odb::dbWire_destroy $wire }
  # nets cut down to one pin are left unconnected, since the router needs a guide for every pin
  if {[llength [$net getITerms]] < 2} { odb::dbNet_destroy $net }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![$net isSpecial]} { odb::dbBTerm_destroy $bterm }
}
puts "clearance: $removed cells outside the window removed, [llength [$block getInsts]] kept"

# cells of the window, by row
set by_row [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < $window_x0 || [$box xMax] > $window_x1 || [$box yMin] < $window_y0 || [$box yMax] > $window_y1} continue
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# filler runs that start at a decap's right edge
set runs {}
set pool {}
foreach y [lsort -integer [dict keys $by_row]] {
  set cells [lsort -integer -index 0 [dict get $by_row $y]]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    if {![string match decap_* [$inst getName]]} continue
    set end $x1
    set fillers {}
    set j [expr {$i + 1}]
    while {$j < [llength $cells]} {
      lassign [lindex $cells $j] next_x0 next_x1 next
      if {$next_x0 != $end || ![string match FILLER* [[$next getMaster] getName]]} break
      lappend fillers $next
      set end $next_x1
      incr j
    }
    set neighbour "NULL"
    if {$j < [llength $cells]} {
      lassign [lindex $cells $j] next_x0 next_x1 next
      if {$next_x0 == $end && [[$next getMaster] getType] eq "CORE"} { set neighbour $next }
    }
    if {[llength $fillers]} { lappend runs [list $inst $x1 $end [$inst getOrient] $fillers $neighbour] }
  }
}
puts "clearance: [llength $runs] filler runs beside decap cells in the window"

# partner pins: inputs of logic cells in the window
foreach y [dict keys $by_row] {
  foreach cell [dict get $by_row $y] {
    set inst [lindex $cell 2]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pool $iterm }
    }
  }
}

# Sides: left, the cell at the distance right of the run's decap; right, the cell 4 sites
# into the run and a DECAPx2 at the distance right of it; logic, the cell abutting the logic
# cell that ends the run.
set configs {}
foreach master $masters {
  foreach orient {R0 MX} {
    foreach distance $distances {
      lappend configs [list $master $distance $orient left]
      lappend configs [list $master $distance $orient right]
    }
    lappend configs [list $master 0 $orient logic]
  }
}

proc take_run {orient sites logic} {
  upvar runs runs
  for {set i 0} {$i < [llength $runs]} {incr i} {
    lassign [lindex $runs $i] decap x0 x1 run_orient fillers neighbour
    if {$run_orient ne $orient || ($x1 - $x0) / 54 < $sites} continue
    if {$logic && $neighbour eq "NULL"} continue
    set runs [lreplace $runs $i $i]
    return [list $decap $x0 $x1 $fillers $neighbour]
  }
  return {}
}

set probes {}
set count 0
foreach config $configs {
  lassign $config master_name distance orient side
  set master [$db findMaster $master_name]
  set cell_sites [expr {[$master getWidth] / $site_width}]
  set need [dict get [dict create left [expr {$cell_sites + $distance}] \
    right [expr {4 + $cell_sites + $distance + [$right_decap getWidth] / $site_width}] \
    logic [expr {$cell_sites + 4}]] $side]
  set run [take_run $orient $need [expr {$side eq "logic"}]]
  if {$run eq {}} {
    puts "clearance: no run for $config"
    continue
  }
  lassign $run decap x0 x1 fillers neighbour
  foreach filler $fillers { odb::dbInst_destroy $filler }
  set y [lindex [$decap getLocation] 1]
  set name probe_$count
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  set other -
  switch $side {
    left { set x [expr {$x0 + $distance * $site_width}] ; set other [$decap getName] }
    right {
      set x [expr {$x0 + 4 * $site_width}]
      set extra [odb::dbInst_create $block $right_decap decap_probe_$count]
      $extra setOrient $orient
      $extra setLocation [expr {$x + [$master getWidth] + $distance * $site_width}] $y
      $extra setPlacementStatus FIRM
      set other decap_probe_$count
    }
    logic { set x [expr {$x1 - [$master getWidth]}] ; set other [$neighbour getName] }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  # the rest of the run filled again, one site a filler cell
  set taken [list [list $x [expr {$x + [$master getWidth]}]]]
  if {$side eq "right"} {
    set decap_x [lindex [$extra getLocation] 0]
    lappend taken [list $decap_x [expr {$decap_x + [$right_decap getWidth]}]]
  }
  for {set site_x $x0} {$site_x < $x1} {incr site_x $site_width} {
    set free 1
    foreach span $taken {
      if {$site_x >= [lindex $span 0] && $site_x < [lindex $span 1]} { set free 0 }
    }
    if {!$free} continue
    set filler [odb::dbInst_create $block $filler_master probe_fill_${count}_$site_x]
    $filler setOrient $orient
    $filler setLocation $site_x $y
    $filler setPlacementStatus PLACED
  }

  # two-pin nets: each signal pin of the probe and one input taken from a logic cell nearby
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [odb::dbNet_create $block ${name}_[[$iterm getMTerm] getName]]
    $iterm connect $net
    set partner [lindex $pool end]
    set pool [lrange $pool 0 end-1]
    set old [$partner getNet]
    $partner disconnect
    $partner connect $net
    if {[$old getWire] ne "NULL"} { odb::dbWire_destroy [$old getWire] }
    if {[llength [$old getITerms]] < 2} { odb::dbNet_destroy $old }
  }
  lappend probes [list $name $master_name $orient $side $distance $other [format "%.3f %.3f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
  incr count
}
puts "clearance: [llength $probes] probe cells placed"
global_connect
check_placement -verbose

set file [open $out/probes.txt w]
foreach probe $probes { puts $file $probe }
close $file
write_db $out/clearance_window.odb

# pin access and a short detailed route of the window
set_routing_layers -signal M1-M7 -clock M4-M7
set_global_routing_layer_adjustment M1-M7 0.25
pin_access -verbose 1
set file [open $out/access.txt w]
foreach probe $probes {
  set inst [$block findInst [lindex $probe 0]]
  set counts {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    lappend counts [[$iterm getMTerm] getName]=[llength [$iterm getPrefAccessPoints]]
  }
  puts $file "$probe $counts"
}
close $file
if {$::env(CLEARANCE_MODE) eq "route"} {
  global_route -congestion_iterations 30
  detailed_route -output_drc $out/clearance_drc.rpt -droute_end_iter $::env(CLEARANCE_ITERATIONS) \
    -drc_report_iter_step 1 -verbose 1
}
