source [file join [file dirname [info script]] read_design.tcl]
set block [ord::get_db_block]
set gated_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { set n [[$inst findITerm GCLK] getNet]; if {$n ne "NULL"} { dict set gated_nets [$n getName] 1 } }
  if {[string match regclk_buffer_* [$inst getName]]} { dict set gated_nets [[[$inst findITerm Y] getNet] getName] 1 }
}
set gated {}
set ungated {}
foreach pin [all_registers -data_pins] {
  set cell [get_cells -of_objects $pin]
  set ck [get_pins -of_objects $cell -filter "name==CLK"]
  if {$ck eq ""} continue
  set net [[sta::sta_to_db_pin $ck] getNet]
  if {$net eq "NULL"} continue
  if {[dict exists $gated_nets [$net getName]]} { lappend gated $pin } else { lappend ungated $pin }
}
foreach kind {gated ungated} {
  puts "== hold at $corner from flops into $kind flops ([llength [set $kind]] data pins)"
  report_checks -path_delay min -from [all_registers -clock_pins] -to [set $kind] -format end -group_path_count 3
}
