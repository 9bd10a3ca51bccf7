# Flat timing across the top and every partition copy

set script_dir [file dirname [info script]]
source $script_dir/flat_design.tcl
source $script_dir/port_paths.tcl

set mode $::env(ADF_MODE)
set corners {ss ff}
set failed 0
puts "flat timing: mode $mode"

read_flat_design $mode

# report setup and hold of each corner
foreach corner $corners {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set worst [worst_end_slack [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]]
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      set total [expr {$total + [$end slack]}]
      incr count
    }
    puts [format "flat %-5s %-2s %-5s worst %8s ps  total %10.1f ps  failing ends %d" $mode $corner $check \
      [string trim [slack_text $worst]] [sta::time_sta_ui $total] $count]
    if {$worst eq "" || $worst < 0} {
      set failed 1
    }
  }
}

# report each partition copy's worst port-path slack
report_copy_port_slack $corners

# show the worst paths
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded
  report_checks -path_delay min -scenes $corner -format full_clock_expanded
}
foreach copy [partition_copies] {
  report_checks -path_delay max -through [get_pins $copy/*] -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -violators

if {$failed} {
  puts "flat timing: FAIL in mode $mode"
} else {
  puts "flat timing: PASS in mode $mode"
}
exit $failed
