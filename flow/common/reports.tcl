# Timing reports of both corners

# report slack and violations at both corners, and the worst paths in full for each delay type given
proc report_corner_timing {full_paths} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner {ss ff} {
    foreach delay {max min} {
      puts "corner $corner $delay"
      report_checks -scenes $corner -path_delay $delay -format slack_only
    }
  }
  foreach delay $full_paths {
    report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
