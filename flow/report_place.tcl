source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RXDFE_ODB)
read_sdc $::env(RXDFE_ROOT)/constraints/$::env(RXDFE_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode $::env(RXDFE_MODE)
set report [open $::env(RXDFE_REPORT) w]
foreach corner {slow fast} {
  foreach side {max min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    set line [format "%s %s %s wns %.1f ps tns %.1f ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns]
    puts $line
    puts $report $line
  }
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(RXDFE_REPORT).setup
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $::env(RXDFE_REPORT).hold
