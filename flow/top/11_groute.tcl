# Global route and timing repair on its parasitics

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../../scripts/top_port_slack.tcl
source [file dirname [info script]]/../../scripts/clock/arrivals.tcl
set_thread_count $route_threads

read_both_corners
read_db $top_dir/10_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# route the clock trunks and branches first, each within a little of its span
# The tree step holds these nets to the trunk layers, where the spine's wires also run. Routed with the
# others, they wound round those wires on M6 and M7 and came out differently on each layout: two routings of
# one tree-step database put the north half of the clk trunk 10 to 13 ps apart at SS, while the trees below
# the taps stayed within 1 ps.
set trunk_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set span [expr {($x_high - $x_low + $y_high - $y_low) / $dbu}]
  set length [expr {$span * $trunk_length_share + $trunk_length_extra}]
  keep_net_on_layers_within $trunk_layers $length [$net getName]
  incr trunk_nets
  puts [format "trunk net %s: span %.1f um, at most %.1f um" [$net getName] $span $length]
}
puts "trunk nets held within their span: $trunk_nets"

# route on the gcell grid
global_route -congestion_report_file $top_dir/11_groute_congestion.rpt -verbose

# report the fullest gcells of the spine, the strips, the channels and the partitions
proc outline {key} {
  global block
  return [[odb::dbDoubleProperty_find $block top_$key] getValue]
}

proc region_usage {name x_low y_low x_high y_high} {
  global block dbu
  set grid [$block getGCellGrid]
  set tech [ord::get_db_tech]
  set column_low [$grid getXIdx [expr {int($x_low * $dbu)}]]
  set column_high [$grid getXIdx [expr {int($x_high * $dbu) - 1}]]
  set row_low [$grid getYIdx [expr {int($y_low * $dbu)}]]
  set row_high [$grid getYIdx [expr {int($y_high * $dbu) - 1}]]
  set line [format "  %-22s" $name]
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set capacity 0
    set usage 0
    set worst 0.0
    for {set column $column_low} {$column <= $column_high} {incr column} {
      for {set row $row_low} {$row <= $row_high} {incr row} {
        set cell_capacity [$grid getCapacity $layer $column $row]
        set cell_usage [$grid getUsage $layer $column $row]
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
        if {$cell_capacity > 0} {
          set worst [expr {max($worst, double($cell_usage) / $cell_capacity)}]
        }
      }
    }
    append line [format "  %s %3.0f%% (%3.0f%%)" $layer_name [expr {$capacity ? 100.0 * $usage / $capacity : 0}] \
      [expr {100 * $worst}]]
  }
  puts $line
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set spine_x0 [outline spine_x0]
set east_x [outline east_x]
set row_pitch [outline row_pitch]
set channel [outline channel]
puts "congestion by region: mean usage of each layer, fullest gcell in brackets"
region_usage "west strip" 0 0 [outline strip] $die_height
region_usage "east strip" [expr {$die_width - [outline east_strip]}] 0 $die_width $die_height
for {set row 0} {$row < 4} {incr row} {
  set low [expr {$row * $row_pitch}]
  region_usage "spine, row [expr {$row + 1}]" $spine_x0 $low $east_x [expr {$low + $row_pitch - $channel}]
  region_usage "partitions, row [expr {$row + 1}]" [outline strip] $low $spine_x0 [expr {$low + $row_pitch - $channel}]
}
for {set row 1} {$row < 4} {incr row} {
  set high [expr {$row * $row_pitch}]
  region_usage "channel $row" 0 [expr {$high - $channel}] $die_width $high
}

# time on the global routes
estimate_parasitics -global_routing
puts "timing on global routes before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_partition_port_slack

# repair the scan enable's slew with its case analysis lifted, then setup, then legalize and reroute what
# moved
# Hold is left to the repair on extracted wires. On these estimates the operand outputs read hold
# misses that extraction does not show, and padding them cost thousands of buffers that slow the
# same outputs at the slow corner.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $top_dir/11_groute_congestion.rpt
check_placement -verbose

# report both corners
estimate_parasitics -global_routing
report_corner_timing {max min}
report_partition_port_slack
report_design_area
puts "clock arrivals on global routes"
report_top_clocks {ss ff}

write_guides $top_dir/11_groute.guide
write_db $top_dir/11_groute.odb
write_def $top_dir/11_groute.def
