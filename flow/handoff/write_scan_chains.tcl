source $::env(RXDFE_ROOT)/scripts/read_libraries.tcl
source $::env(RXDFE_ROOT)/scripts/scan_trace.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# Returns the input port that drives a pin through buffers, inverters and clock gates, as
# {port inversions}, or {"" reason} where another cell or no driver is met. Results are
# kept by net, since one leaf net of a tree clocks many flops.
set sources [dict create]
proc scan_source {iterm} {
  global sources
  set first [$iterm getNet]
  if {$first eq "NULL"} { return [list "" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"] }
  if {[dict exists $sources $first]} { return [dict get $sources $first] }
  set net $first
  set inversions 0
  while {1} {
    set port [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { $bterm getName } else continue }]
    if {[llength $port]} {
      set result [list [lindex $port 0] $inversions]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      set result [list "" "[$net getName] has no driver"]
      break
    }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    set input ""
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set input [$inst findITerm CLK]
    } elseif {$kind in {buffer inverter}} {
      incr inversions [expr {$kind eq "inverter"}]
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set input $candidate }
      }
    }
    if {$input in {"" NULL} || [$input getNet] eq "NULL"} {
      set result [list "" "[$net getName] is driven by [$inst getName] ([[$inst getMaster] getName])"]
      break
    }
    set net [$input getNet]
  }
  dict set sources $first $result
  return $result
}

# Returns whether a master is a buffer, an inverter or another cell, from its Liberty view.
set kinds [dict create]
proc cell_kind {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind other
    if {$cell ne "" && [get_property $cell is_buffer]} { set kind buffer }
    if {$cell ne "" && [get_property $cell is_inverter]} { set kind inverter }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set chains [llength [lsearch -all -regexp $ports {^scan_in\[[0-9]+\]$}]]
set outputs [llength [lsearch -all -regexp $ports {^scan_out\[[0-9]+\]$}]]
if {!$chains || $outputs != $chains} {
  puts "FAIL: $chains scan_in ports against $outputs scan_out ports"
  exit 1
}
set view [open $::env(OUT) w]
puts $view "# scan chains of rxdfe in shift order (written by flow/handoff/write_scan_chains.tcl from [file tail $::env(ODB)])"
puts $view "# chain CHAIN SCAN_IN SCAN_OUT CLOCK EDGE ENABLE ACTIVE LENGTH OUT_PARITY"
puts $view "# flop CHAIN POSITION SI_PARITY INSTANCE"
set faults 0
set total 0
set edges [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [scan_chain $block $chain] flops inversions fault
  if {$fault ne "" || ![llength $flops]} {
    puts "FAIL: chain $chain: [expr {$fault ne "" ? $fault : "no flops"}]"
    incr faults
    continue
  }

  # clock and scan enable, which every flop of the chain must share
  set clocks [dict create]
  set enables [dict create]
  foreach flop $flops {
    set inst [lindex $flop 0]
    lassign [scan_source [$inst findITerm CLK]] port detail
    if {$port ne ""} {
      set master [[$inst getMaster] getName]
      if {![dict exists $edges $master]} {
        dict set edges $master [scan_capture_edge [lindex [get_lib_cells */$master] 0]]
      }
      set edge [dict get $edges $master]
      if {$detail % 2} { set edge [expr {$edge eq "rising" ? "falling" : "rising"}] }
      set detail "$port $edge"
    }
    dict lappend clocks $detail [$inst getName]
    lassign [scan_source [$inst findITerm SE]] port detail
    if {$port ne ""} { set detail "$port [expr {$detail % 2 ? "low" : "high"}]" }
    dict lappend enables $detail [$inst getName]
  }
  if {[dict size $clocks] != 1 || [dict size $enables] != 1} {
    foreach {kind groups} [list clocks $clocks enables $enables] {
      if {[dict size $groups] == 1} continue
      set found [lmap group [dict keys $groups] { format "%s (%d flops, such as %s)" $group \
        [llength [dict get $groups $group]] [lindex [dict get $groups $group] 0] }]
      puts "FAIL: chain $chain: [dict size $groups] $kind: [join $found {; }]"
    }
    incr faults
    continue
  }
  lassign [lindex [dict keys $clocks] 0] clock edge
  lassign [lindex [dict keys $enables] 0] enable active

  # records, with the netlist's names
  set last [lindex $flops end 1]
  puts $view "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock $edge $enable $active [llength $flops] [expr {($inversions - $last) % 2}]"
  set position 0
  foreach flop $flops {
    lassign $flop inst parity
    puts $view "flop $chain $position [expr {$parity % 2}] [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts "chain $chain: [llength $flops] flops on $clock $edge, $enable active $active, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
  incr total [llength $flops]
}
close $view

if {$faults} {
  puts "FAIL: $faults of $chains chains could not be written"
  exit 1
}
puts "scan chains: $chains chains of $total flops written to [file tail $::env(OUT)]"
