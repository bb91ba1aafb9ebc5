set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The platform estimates clock wire at 51 ohm/um. The tree is routed on M5 (19.3 ohm/um).
set_wire_rc -clock -layer M5

# sram clock pins
# Each SRAM is the only sink of its clock gate. Its pin leaves the gated net while the tree
# is built, so that the builder gives it no macro tree, and cts_post.tcl puts it back.
# The gate is moved next to the pin, on the channel side.
set ::rxdfe_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set gate ""
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} { set gate [$load getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 731 "[$inst getName] clock is not driven by a clock gate"
  }

  set pin [$iterm getBBox]
  set macro [$inst getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
    set x [expr {[$macro xMin] - [[$gate getMaster] getWidth] - $dbu}]
  } else {
    set x [expr {[$macro xMax] + $dbu}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # The SRAM clock pin takes 25 fF, which ICGx1 drives with about 300 ps of slew at SS.
  $gate swapMaster [[$block getDataBase] findMaster ICGx5_ASAP7_75t_L]

  lappend ::rxdfe_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $::rxdfe_sram_clocks] SRAM clock pins off their gated nets, gates resized and moved to the pins"

# register clock gates
# Each register gate drives its flops directly. While the tree is built its flops hang on
# the gate's clock net and its clock pin is off that net, so the builder clusters the flops
# into leaves with the ungated ones. cts_post.tcl then hangs the gate on the net that feeds
# its flops' leaf buffer and moves the flops back behind it, so that the gate takes the
# place of one buffer level.
set ::rxdfe_register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set flops {}
  set sram 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { set sram 1 }
    lappend flops $iterm
  }
  if {$sram || ![llength $flops]} continue
  set clock_iterm [$inst findITerm CLK]
  set clock [$clock_iterm getNet]
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $clock
  }
  $clock_iterm disconnect
  lappend ::rxdfe_register_gates [list [$inst getName] \
    [lmap iterm $flops { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
puts "cts: [llength $::rxdfe_register_gates] register clock gates off their nets, their flops on the gates' clock nets"

# capture clock buffers
# Each capture column's clock buffer leaves the port net while the tree is built, so that
# the builder does not bury it in the domain's tree. cts_post.tcl hangs it on the port side.
set ::rxdfe_capture_clocks {}
foreach port {0 1 2 3} {
  set net [[$block findBTerm rxclk$port] getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    utl::error FLW 732 "rxclk$port drives [llength $buffers] buffers, not the one capture clock buffer"
  }
  set buffer [lindex $buffers 0]
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
  $buffer setDoNotTouch 1
  lappend ::rxdfe_capture_clocks [list $port [$buffer getName]]
}

# scan enable tree
# repair_design leaves nets held by case analysis alone, so scan_en reached all 12,150 scan
# flops through one buffer, and the antenna check after detailed routing spent 37 minutes
# on that one net. The case analysis is lifted while the design is repaired.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports {test_mode scan_en}]
