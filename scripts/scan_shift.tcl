source [file join [file dirname [info script]] read_libraries.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# netlist, without the taps and fill, which have no signal pin
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
  }
  if {!$signal} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out_dir/scan_netlist.v

# Returns the scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each as {kind object inversions}.
proc scan_stages {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
      continue
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq ""} continue
    set inverter [get_property $cell is_inverter]
    if {!$inverter && ![get_property $cell is_buffer]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_stages [$out getNet] [expr {$inversions + $inverter}]]
      }
    }
  }
  return $found
}

# Returns a flop's scan output pin and whether it inverts.
proc scan_output {flop} {
  foreach name {QN Q} {
    set iterm [$flop findITerm $name]
    if {$iterm ne "NULL"} { return [list $iterm [expr {$name eq "QN"}]] }
  }
  error "[$flop getName] has no Q or QN"
}

# chains
set table [open $out_dir/scan_chains.csv w]
puts $table "chain,length,inversions,first,last"
set broken 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set flops {}
  set visited [dict create]
  set fault ""
  while {1} {
    set stages [scan_stages $net $inversions]
    if {[llength $stages] != 1} {
      set names [lmap stage $stages { [lindex $stage 1] getName }]
      set from [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
      set fault "after $from the chain reaches [llength $stages] scan inputs or ports: $names"
      break
    }
    lassign [lindex $stages 0] kind object inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { set fault "the chain ends on [$object getName]" }
      break
    }
    if {[dict exists $visited [$object getName]]} {
      set fault "the chain loops at [$object getName]"
      break
    }
    dict set visited [$object getName] 1
    lappend flops $object
    lassign [scan_output $object] output inverting
    incr inversions $inverting
    set net [$output getNet]
    if {$net eq "NULL"} {
      set fault "[$object getName] drives nothing"
      break
    }
  }
  if {$fault ne "" || ![llength $flops]} {
    puts "FAIL: chain $chain: [expr {$fault ne "" ? $fault : "no flops"}]"
    incr broken
    continue
  }
  puts "chain $chain: [llength $flops] flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}] ($inversions inversions)"
  puts $table "$chain,[llength $flops],$inversions,[[lindex $flops 0] getName],[[lindex $flops end] getName]"
}
close $table

if {$broken} {
  puts "scan chains: $broken of 16 cannot be traced"
  exit 1
}
puts "scan chains: 16 traced"
