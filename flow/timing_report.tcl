# Stage timing report

# Write REPORTS_DIR/STAGE_timing.rpt: setup at SS, hold at SS and FF, the
# worst endpoints and paths, clock skew and limit violations
proc write_timing_report { stage } {
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  set channel [open $report w]
  foreach {kind check scene} {max setup slow min hold slow min hold fast} {
    puts $channel [format "%s %s wns %.1f ps tns %.1f ps" $check $scene \
      [sta::worst_slack -$kind -scene $scene] [sta::total_negative_slack -$kind -scene $scene]]
  }
  close $channel

  # List the worst endpoints, then the worst setup paths in full
  report_checks -path_delay max -scene slow -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay min -scene fast -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay max -scene slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded >> $report
  report_clock_skew -scenes slow >> $report
  report_clock_skew -scenes fast >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  set channel [open $report]
  set lines [lrange [split [read $channel] \n] 0 2]
  close $channel
  foreach line $lines {
    puts "$stage timing: $line"
  }
}
