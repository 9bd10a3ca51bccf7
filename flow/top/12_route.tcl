# Detailed route and timing repair on extracted parasitics

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../../scripts/top_port_slack.tcl
source [file dirname [info script]]/../../scripts/clock/arrivals.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/branch_trim.tcl
set_thread_count $route_threads

read_both_corners
read_db $top_dir/11_groute.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
load_extraction_rules $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# route on the tracks along the global guides
detailed_route -output_drc $top_dir/12_route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# time on extracted wires, then repair and reroute what changed
extract_for_timing
puts "timing on extracted wires before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_partition_port_slack
puts "clock arrivals on extracted wires before repair"
report_top_clocks {ss ff}

# put the copies' mean register clock on the top's mean, before the repair works in that frame
trim_partition_branch
report_worst_slack -max
report_worst_slack -min
repair_timing_after_route -hold_margin $hold_margin -output_drc $top_dir/12_route_drc.rpt

# report the routed layout at both corners
check_routed_drc $top_dir/12_route_drc.rpt
check_wires
extract_for_timing
report_corner_timing {max min}
report_partition_port_slack
report_design_area
puts "clock arrivals on extracted wires"
report_top_clocks {ss ff}

write_db $top_dir/12_route.odb
write_def $top_dir/12_route.def
