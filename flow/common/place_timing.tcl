# Placement timing report

# Report slack, endpoints and the worst register paths at the slow corner
proc report_place_timing {stage} {
  set report $::env(REPORTS_DIR)/place_timing_$stage.rpt
  estimate_parasitics -placement
  set channel [open $report w]
  puts $channel "$::env(DESIGN_NAME) after $stage placement, slow corner"
  puts $channel "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]"
  puts $channel "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]"
  close $channel
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -format summary >> $report
  report_checks -path_delay max -scenes slow -fields {fanout cap slew} >> $report
  puts "place_timing: [exec cat $report | head -3]"
}
