# Partition port-path slack at the top

# worst slack of a list of path ends, or "" where there is none
proc worst_end_slack {ends} {
  set worst ""
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc format_slack {slack} {
  if {$slack eq ""} {
    return [format "%9s" -]
  }
  return [format "%9.1f" [sta::time_sta_ui $slack]]
}

# Paths into a partition end at its input pins, and paths out of it start at its clock pins, because the top
# sees the partition through its timing view.
proc partition_port_slack {instance delay} {
  set inputs [get_pins -of_objects [get_cells $instance] -filter "direction == input"]
  set clocks [get_pins -quiet "$instance/clk $instance/reg_clk"]
  set in [worst_end_slack [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1]]
  set out [worst_end_slack [find_timing_paths -from $clocks -path_delay $delay -group_path_count 1]]
  return [list $in $out]
}

# print the worst setup and hold slack into and out of each partition copy
proc report_partition_port_slack {} {
  puts "partition port-path slack (ps)"
  puts [format "%-10s %9s %9s %9s %9s" instance "setup in" "setup out" "hold in" "hold out"]
  set names [lmap cell [get_cells u_stage*] {get_full_name $cell}]
  foreach cell [lsort -dictionary [lsearch -all -inline -regexp $names {^u_stage[0-7]$}]] {
    lassign [partition_port_slack $cell max] setup_in setup_out
    lassign [partition_port_slack $cell min] hold_in hold_out
    puts [format "%-10s %s %s %s %s" $cell [format_slack $setup_in] [format_slack $setup_out] \
      [format_slack $hold_in] [format_slack $hold_out]]
  }
}
