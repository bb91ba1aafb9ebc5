source [file join [file dirname [info script]] read_libraries.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} elseif {[info exists ::env(NETLIST)]} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $lef_dir/fakeram_256x64.lef
  read_verilog $::env(NETLIST)
  link_design rxdfe
} else {
  error "give the design as ODB or NETLIST"
}

# The SDC is read as it is before the tree is built, so that its port budgets skip the
# search for the mean clock arrival, which takes minutes here and changes nothing measured.
# Every clock is then propagated.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/func.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {[info exists ::env(ODB)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  error "a netlist without SPEF has no wire delays"
}
puts "design: [expr {[info exists ::env(ODB)] ? $::env(ODB) : $::env(NETLIST)}] at $corner, $parasitics, [file tail $sdc]"
