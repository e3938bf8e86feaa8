# Placed timing report

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set channel [open $report w]
foreach kind {max min} check {setup hold} {
  puts $channel [format "%s wns %.1f ps tns %.1f ps" $check \
    [sta::worst_slack -$kind] [sta::total_negative_slack -$kind]]
}
close $channel

# List the worst endpoints and paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $report
puts "placed timing: [exec head -2 $report]"
