# Global route and timing repair on its parasitics

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common/reports.tcl
source [file dirname [info script]]/../scripts/stage_clock_report.tcl

read_both_corners
read_db $stage_dir/10_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# route on the gcell grid
global_route -congestion_report_file $stage_dir/11_groute_congestion.rpt -verbose

# report the fullest gcells of each region: the macro pin channels and the spine edge
proc region_usage {name x_low y_low x_high y_high} {
  global block dbu
  set grid [$block getGCellGrid]
  set tech [ord::get_db_tech]
  set column_low [$grid getXIdx [expr {int($x_low * $dbu)}]]
  set column_high [$grid getXIdx [expr {int($x_high * $dbu)}]]
  set row_low [$grid getYIdx [expr {int($y_low * $dbu)}]]
  set row_high [$grid getYIdx [expr {int($y_high * $dbu)}]]
  set line [format "  %-30s" $name]
  foreach layer_name {M2 M3 M4 M5 M6} {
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
puts "congestion by region: mean usage of each layer, fullest gcell in brackets"
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
region_usage "spine edge" [expr {$die_width - 10}] 0 $die_width $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  region_usage "channel of [lindex [split [$inst getName] .] 0]" [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu) + $channel_width}] [expr {[$box yMax] / double($dbu)}]
}

# time on the global routes
estimate_parasitics -global_routing
puts "timing on global routes before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# repair the scan enable's slew with its case analysis lifted, then setup and
# hold, then legalize and reroute what moved
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/11_groute_congestion.rpt
check_placement -verbose

# report both corners
estimate_parasitics -global_routing
report_corner_timing max
report_design_area
puts "clock arrivals on global routes"
report_stage_clocks {ss ff}

write_guides $stage_dir/11_groute.guide
write_db $stage_dir/11_groute.odb
write_def $stage_dir/11_groute.def
