# A netlist is read with the kit's LEF, linked, and its cells and ports counted against the
# database's. The logical netlist is read with the SS Liberty too. The physical netlist is
# read from LEF alone and must connect the supply pins of every cell: the SRAM's Liberty has
# no supply pins, so with it loaded the linker drops the SRAMs' VDD and VSS.
set physical [expr {$::env(EXPECT) eq "instances"}]
if {!$physical} {
  set corner SS
  source $::env(RXDFE_ROOT)/scripts/read_libraries.tcl
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $lef_dir/fakeram_256x64.lef

read_verilog $::env(NETLIST)
link_design rxdfe

set source [open $::env(DESIGN)]
set design [read $source]
close $source
regexp "\"$::env(EXPECT)\": (\[0-9\]+)" $design -> expected
regexp [expr {$physical ? {"ports": ([0-9]+)} : {"signal_ports": ([0-9]+)}}] $design -> ports

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set found_ports [llength [$block getBTerms]]
set unconnected 0
set unsupplied {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    if {[$iterm isInputSignal]} { incr unconnected }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
set misses 0
foreach {condition message} [list \
    [expr {$instances == $expected}] "$instances instances, $expected in the database ($::env(EXPECT))" \
    [expr {$found_ports == $ports}] "$found_ports ports, $ports in the database" \
    [expr {$unconnected == 0}] "$unconnected unconnected cell inputs"] {
  puts "[expr {$condition ? "pass" : "FAIL"}]: $message"
  if {!$condition} { incr misses }
}
if {$physical} {
  set condition [expr {![llength $unsupplied]}]
  puts "[expr {$condition ? "pass" : "FAIL"}]: [llength $unsupplied] supply pins of cells unconnected [join [lrange $unsupplied 0 3] ", "]"
  if {!$condition} { incr misses }
}
if {$misses} {
  puts "netlist read back: FAIL, [file tail $::env(NETLIST)]"
  exit 1
}
puts "netlist read back: pass, [file tail $::env(NETLIST)]"
