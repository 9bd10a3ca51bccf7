# Global placement, repair and legalization

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_slow_liberty

read_db $top_dir/7_stations.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep the port buffers through the placer's own buffering
set held {}
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst top_held] ne "NULL"} {
    lappend held $inst
    if {[[$inst getMaster] getName] in $port_buffers} {
      set_dont_touch [$inst getName]
    }
  }
}
puts "held cells: [llength $held]"

# place the rest around the held stations and port buffers
global_placement -timing_driven -density $place_density

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# legalize everything, the held cells included
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_wns
report_tns
report_design_area

# report the worst paths into and out of the partitions and each copy's port-path slack
source [file dirname [info script]]/../../scripts/top_port_slack.tcl
set partition_inputs [get_pins -of_objects [get_cells -regexp {u_stage[0-7]}] -filter "direction == input"]
report_checks -path_delay max -to $partition_inputs -format full_clock_expanded
report_checks -path_delay max -from [get_pins {u_stage*/clk u_stage*/reg_clk}] -format full_clock_expanded
report_partition_port_slack

# report utilization of the spine, strips and channels
proc outline {key} {
  global block dbu
  return [expr {round([[odb::dbDoubleProperty_find $block top_$key] getValue] * $dbu)}]
}
set spine_x0 [outline spine_x0]
set east_x [outline east_x]
set stage_width [outline stage_width]
set row_pitch [outline row_pitch]
set channel [outline channel]
proc area_of {x y} {
  global spine_x0 east_x stage_width row_pitch channel
  if {$y % $row_pitch >= $row_pitch - $channel} {return channels}
  if {$x < $spine_x0 - $stage_width} {return west_strip}
  if {$x >= $east_x + $stage_width} {return east_strip}
  return spine
}
foreach area {west_strip spine east_strip channels} {
  set row_area($area) 0.0
  set cell_area($area) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [area_of [$box xMin] [$box yMin]]
  set row_area($area) [expr {$row_area($area) + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  set area [area_of $x $y]
  set cell_area($area) [expr {$cell_area($area) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach area {west_strip spine east_strip channels} {
  puts [format "utilization %-10s %8.1f of %8.1f um2 = %5.1f%%" $area $cell_area($area) $row_area($area) \
    [expr {100.0 * $cell_area($area) / $row_area($area)}]]
}

write_db $top_dir/8_place.odb
write_def $top_dir/8_place.def
