source [file join [file dirname [info script]] read_libraries.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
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

# chains
set table [open $out_dir/scan_chains.csv w]
puts $table "chain,length,inversions,first,last"
set broken 0
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [scan_chain $block $chain] flops inversions fault
  if {$fault ne "" || ![llength $flops]} {
    puts "FAIL: chain $chain: [expr {$fault ne "" ? $fault : "no flops"}]"
    incr broken
    continue
  }
  puts "chain $chain: [llength $flops] flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}] ($inversions inversions)"
  puts $table "$chain,[llength $flops],$inversions,[[lindex $flops 0 0] getName],[[lindex $flops end 0] getName]"
}
close $table

if {$broken} {
  puts "scan chains: $broken of 16 cannot be traced"
  exit 1
}
puts "scan chains: 16 traced"
