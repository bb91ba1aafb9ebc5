source $::env(SCRIPTS_DIR)/load.tcl
load_design release_1_2.odb release_1_2.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_counters.txt w]
set prefix eco1_
file delete -force $::env(RESULTS_DIR)/eco_counters_reroute.txt
set boundary {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)}

proc note {text} {
  puts "eco_counters: $text"
  puts $::report $text
  flush $::report
}

# A new name keeps its hierarchy and marks the last part, since a SPEF reader resolves a name
# by its hierarchy (eco1_lanes\[1\].correction/entry_port was not found in run r20).
proc new_name {name} {
  set slash [string last / $name]
  set head [string range $name 0 $slash]
  set tail [string range $name [expr {$slash + 1}] end]
  if {![regsub {^_([0-9]+)_$} $tail "$::prefix\\1" tail]} { set tail "$::prefix$tail" }
  return "$head$tail"
}

# release 1.2's cells and nets
set old_cells [dict create]
foreach inst [$block getInsts] { dict set old_cells [$inst getName] 1 }
set old_signal_nets [dict create]
foreach net [$block getNets] { dict set old_signal_nets [$net getName] 1 }

# The incremental global route starts from the routed block's guides, before the first edit.
global_route -start_incremental

# cones of the patched netlist
set file [open $::env(CONES)]
set registers {}
set cells {}
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    d { lappend registers [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
  }
}
close $file
note "cones: [llength $cells] gates for [llength $registers] registers"

# every name in release 1.2
# A register or pin that the patched netlist names must exist here, or the copy stops.
proc leaf_net {kind source} {
  if {$kind eq "port"} {
    set bterm [$::block findBTerm $source]
    if {$bterm eq "NULL"} { error "eco_counters: no port $source" }
    set net [$bterm getNet]
    # Input ports drive one port buffer, whose output stands for the port.
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} { return [[$buffer findITerm Y] getNet] }
    }
    return $net
  }
  set inst [$::block findInst [file dirname $source]]
  if {$inst eq "NULL"} { error "eco_counters: no instance [file dirname $source]" }
  set iterm [$inst findITerm [file tail $source]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_counters: pin $source is not connected" }
  return [$iterm getNet]
}

set leaves [dict create]
foreach cell $cells {
  foreach {pin kind source} [lindex $cell 2] {
    if {$kind in {pin port}} { dict set leaves "$kind $source" [leaf_net $kind $source] }
  }
}
foreach register $registers {
  lassign $register name kind source
  if {[$block findInst $name] eq "NULL"} { error "eco_counters: no register $name" }
  if {$kind in {pin port}} { dict set leaves "$kind $source" [leaf_net $kind $source] }
}
note "leaves: [dict size $leaves] register pins and ports found by name"

# release 1.2's setup slack through each register pin that the cones read, from its own
# extraction, before any edit
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/release_1_2.spef
}
set_propagated_clock [all_clocks]
set leaf_slack [dict create]
foreach key [dict keys $leaves] {
  # the key holds the escaped name, which a list split would unescape
  regexp {^(\S+) (.*)$} $key -> kind source
  if {$kind ne "pin"} continue
  set path [lindex [find_timing_paths -through [get_pins $source] -path_delay max] 0]
  dict set leaf_slack $source [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}
set tight [llength [lmap {pin slack} $leaf_slack { if {$slack < 100} { set pin } else continue }]]
note "leaves: $tight register pins on paths of release 1.2 with less than 100 ps of setup slack"

# old next-state nets
set old_nets {}
set register_masters [dict create]
foreach register $registers {
  set inst [$block findInst [lindex $register 0]]
  dict set register_masters [$inst getName] [[$inst getMaster] getName]
}
set touched [dict create]
foreach register $registers {
  set d [[$block findInst [lindex $register 0]] findITerm D]
  lappend old_nets [$d getNet]
  $d disconnect
}

# copy of the cones
set database [ord::get_db]
set new_nets [dict create]
proc cone_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block [new_name $name]]
    if {$net eq "NULL"} { error "eco_counters: net name [new_name $name] is taken" }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}
set new_insts {}
foreach cell $cells {
  lassign $cell name master_name pins
  set master [$database findMaster $master_name]
  set inst [odb::dbInst_create $block $master [new_name $name]]
  if {$inst eq "NULL"} { error "eco_counters: instance name [new_name $name] is taken" }
  lappend new_insts $inst
  foreach {pin kind source} $pins {
    switch $kind {
      out - gate { set net [cone_net $source] }
      default {
        set net [dict get $leaves "$kind $source"]
        dict set touched [$net getName] $net
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach register $registers {
  lassign $register name kind source
  if {$kind eq "gate"} {
    set net [cone_net $source]
  } else {
    set net [dict get $leaves "$kind $source"]
    dict set touched [$net getName] $net
  }
  [[$block findInst $name] findITerm D] connect $net
}
global_connect
note "copied: [llength $new_insts] cells, [dict size $new_nets] nets"

# sweep
# Gates left without a load are removed, back to the registers and ports.
set removed {}
set stack $old_nets
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] || [llength [$net getBTerms]]} {
    dict set touched [$net getName] $net
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp $boundary [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend stack [$input getNet] }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
note "swept: [llength $removed] cells"
set file [open $::env(RESULTS_DIR)/eco_counters_removed.txt w]
foreach cell $removed { puts $file $cell }
close $file

# first positions
# Each new cell starts at the mean place of the changed registers that it feeds, so that a
# counter's own logic lies beside it and shared logic between its registers.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_cell_names [dict create]
foreach inst $new_insts { dict set new_cell_names [$inst getName] 1 }
set sums [dict create]
foreach register $registers {
  set d [[$block findInst [lindex $register 0]] findITerm D]
  lassign [pin_point $d] register_x register_y
  set seen [dict create]
  set stack [list [$d getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![dict exists $new_cell_names [$inst getName]]} continue
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      dict set sums $inst [lmap total [expr {[dict exists $sums $inst] ? [dict get $sums $inst] : {0 0 0}}] \
        step [list $register_x $register_y 1] { expr {$total + $step} }]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend stack [$input getNet] }
      }
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $sums $inst]} { error "eco_counters: [$inst getName] feeds no changed register" }
  lassign [dict get $sums $inst] sum_x sum_y count
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

# separate loads
# A register pin or port whose new loads lie far from its driver gets a buffer beside the
# driver, so that the routed net of release 1.2 gains one nearby load and repair can buffer
# the new net. So does a register pin on a path of release 1.2 with less than 100 ps of setup
# slack: in run r20 the new loads on lane 0's entry_port took 53 ps from such a path.
set far_limit [expr {50 * [$block getDbUnitsPerMicron]}]
set split 0
foreach {name net} $touched {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [pin_point $driver] driver_x driver_y
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set far [expr {[dict exists $leaf_slack $pin] && [dict get $leaf_slack $pin] < 100}]
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_insts [$iterm getInst]] < 0 || ![$iterm isInputSignal]} continue
    lappend new_loads $iterm
    lassign [pin_point $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} { set far 1 }
  }
  if {!$far} continue
  set buffer [odb::dbInst_create $block [$database findMaster BUFx2_ASAP7_75t_R] "${prefix}split_$split"]
  set output [odb::dbNet_create $block "${prefix}split_${split}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  incr split
}
global_connect
note "split: $split register pins and ports buffered for far loads or tight paths"

# worst setup and hold at the changed registers, and in the whole block
proc slack_note {stage} {
  set pins {}
  foreach register $::registers { lappend pins {*}[get_pins "[lindex $register 0]/D"] }
  set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min] 0] slack]
  set block_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set block_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  note [format "%s: changed registers setup %.1f ps, hold %.1f ps; block setup %.1f ps at SS, hold %.1f ps at FF" \
    $stage $setup $hold $block_setup $block_hold]
}

# repair of the new logic
# The placement estimate stands in for the routed wires of the new nets. Release 1.2's cells
# and nets are kept from repair, so only new cells are sized or added.
proc keep_old {value} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::old_cells [$inst getName]]} { $inst setDoNotTouch $value }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $::old_signal_nets [$net getName]]} { $net setDoNotTouch $value }
  }
}
keep_old 1
# The changed registers take buffers on their next-state pins. They stay their own size,
# which the report checks.
foreach register $registers {
  [$block findInst [lindex $register 0]] setDoNotTouch 0
}
estimate_parasitics -placement
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
# The routed wires of run r21's new nets gave slews up to 366 ps against 320 ps where the
# placement estimate had met the limit, so slew and capacitance are repaired with a margin.
repair_design -slew_margin 25 -cap_margin 20
slack_note "before repair"
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 16
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts $inst
    incr repaired
  }
}
note "repair: $repaired cells added"
keep_old 0
set resized 0
foreach register $registers {
  set inst [$block findInst [lindex $register 0]]
  if {[[$inst getMaster] getName] ne [dict get $register_masters [$inst getName]]} { incr resized }
}
note "repair: $resized changed registers resized"
slack_note "after repair"

# legal places
# New cells go into the filler runs of the rows, never over a cell of release 1.2, and keep
# CLEARANCE sites from every cell of release 1.2 at either end of a run: decap, tap and logic
# cells alike. In run r18 a new cell beside an old flop left the flop's scan input without an
# access point (DRT-1231). New cells may abut each other. Only the filler cells under a new
# cell are removed; the rest of the core is filled again after routing.
set clearance $::env(CLEARANCE)
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $x [$row getOrient]]
}
set fillers [dict create]
set runs [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" || [string match decap_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict set fillers "$y $x" $inst
  dict lappend runs $y [list $x [expr {$x + [$master getWidth]}]]
}
# Filler cells that abut form one run; both its ends face a cell of release 1.2.
dict for {y spans} $runs {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {[llength $merged] && [lindex $merged end 1] == $start} {
      lset merged end 1 $end
    } else {
      lappend merged [list $start $end 1 1]
    }
  }
  dict set runs $y $merged
}

set search_rows 40
set moved_to [dict create]
foreach inst $new_insts {
  set width [[$inst getMaster] getWidth]
  set box [$inst getBBox]
  set want_x [$box xMin]
  set want_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  # rows in order of distance; a row farther than the best cost found cannot win
  set first_y [lindex [lsort -integer [dict keys $rows]] 0]
  set row_y [expr {$first_y + (($want_y - $first_y) / $row_height) * $row_height}]
  for {set step 0} {$step < 2 * $search_rows} {incr step} {
    set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
    set y [expr {$row_y + $offset * $row_height}]
    set dy [expr {abs($y + $row_height / 2 - $want_y)}]
    if {$best ne "" && $dy > [lindex $best 0] + $row_height} break
    if {![dict exists $runs $y]} continue
    set origin [lindex [dict get $rows $y] 0]
    set index 0
    foreach run [dict get $runs $y] {
      lassign $run start end left_old right_old
      set low [expr {$start + $left_old * $clearance * $site}]
      set high [expr {$end - $width - $right_old * $clearance * $site}]
      if {$low <= $high} {
        set x [expr {min(max($want_x, $low), $high)}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $low} { incr x $site }
        if {$x <= $high} {
          set cost [expr {abs($x - $want_x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $index $x] }
        }
      }
      incr index
    }
  }
  if {$best eq ""} { error "eco_counters: no room for [$inst getName]" }
  lassign $best cost y index x
  $inst setOrient [lindex [dict get $rows $y] 1]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set moved_to $inst $cost
  lassign [lindex [dict get $runs $y] $index] start end left_old right_old
  set pieces {}
  if {$x > $start} { lappend pieces [list $start $x $left_old 0] }
  if {$x + $width < $end} { lappend pieces [list [expr {$x + $width}] $end 0 $right_old] }
  dict set runs $y [lreplace [dict get $runs $y] $index $index {*}$pieces]
}

# filler cells under the new cells
set cleared {}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set right [expr {$x + [[$inst getMaster] getWidth]}]
  for {set filler_x [expr {$x - 3 * $site}]} {$filler_x < $right} {incr filler_x $site} {
    if {![dict exists $fillers "$y $filler_x"]} continue
    set filler [dict get $fillers "$y $filler_x"]
    if {$filler_x + [[$filler getMaster] getWidth] <= $x} continue
    lappend cleared [$filler getName]
    odb::dbInst_destroy $filler
    dict unset fillers "$y $filler_x"
  }
}
set distances [lsort -integer [dict values $moved_to]]
note [format "placed: %d new cells, %d filler cells removed under them, median move %.1f um, largest %.1f um" \
  [llength $new_insts] [llength $cleared] [expr {[lindex $distances [expr {[llength $distances] / 2}]] / 1000.0}] \
  [expr {[lindex $distances end] / 1000.0}]]
set file [open $::env(RESULTS_DIR)/eco_counters_cleared.txt w]
foreach name $cleared { puts $file $name }
close $file
check_placement -verbose
estimate_parasitics -placement
slack_note "placed"

# incremental route
# Only nets whose pins changed lose their wires: the new nets have none, and the nets of
# release 1.2 that gained or lost a pin are routed again whole.
set rerouted 0
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
# Block ports lie off the routing grid, and the route computes access only for the pins of
# the nets it routes. A kept port net that it rips up beside the new wires then cannot reach its
# port again (DRT-0206 in run r19). Port nets within 60 um of a new cell are routed again.
set near [expr {60 * [$block getDbUnitsPerMicron]}]
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set box [$bterm getBBox]
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < $near} {
      odb::dbWire_destroy [$net getWire]
      incr port_nets
      break
    }
  }
}
note "route: $port_nets port nets near new cells routed again"
set fillers_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || [string match decap_* [$inst getName]]} continue
  odb::dbInst_destroy $inst
  incr fillers_out
}
set new_net_count 0
foreach net [$block getNets] {
  if {![dict exists $old_signal_nets [$net getName]]} { incr new_net_count }
}
note "route: $rerouted nets of release 1.2 and $new_net_count new nets to route; $fillers_out filler cells out until the fill"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_counters.rpt
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_placed.sdc
close $report

source $::env(ECO_ROUTE)
