# Writes the worst setup and hold slack and the total negative slack of each corner, with
# the worst paths beside them.
proc rxdfe_report_timing {stage path} {
  set report [open $path w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set line [format "%s %s %s wns %.1f ps tns %.1f ps" $stage $corner [dict get {max setup min hold} $side] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      puts $line
      puts $report $line
    }
  }
  close $report

  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $path.setup
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -digits 1 > $path.hold
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $path.clock
    report_clock_latency -scenes $corner -digits 1 >> $path.clock
  }
}
