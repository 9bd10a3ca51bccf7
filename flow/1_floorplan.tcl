# Stage outline, rows and tracks

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl

read_verilog $::env(NETLIST)
link_design adf_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# size the outline at the target utilization
set outline_area [expr {($cell_area + $macro_area) / $target_utilization}]
set width [expr {sqrt($outline_area / $aspect_ratio)}]
set width [expr {round($width / $outline_step_x) * $outline_step_x}]
set height [expr {round($width * $aspect_ratio / $outline_step_y) * $outline_step_y}]
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "outline %.3f x %.3f um, %.1f um2, utilization %.1f%%" $width $height \
  [expr {$width * $height}] [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# make the core and rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $stage_dir/1_floorplan.odb
write_def $stage_dir/1_floorplan.def
