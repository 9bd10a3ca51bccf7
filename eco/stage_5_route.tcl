# Code 31 ECO: route the changed nets on the routed partition

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/common/reports.tcl
source [file dirname [info script]]/../scripts/stage_clock_report.tcl
set_thread_count $route_threads

read_both_corners
read_db $stage_dir/4_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
load_extraction_rules $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# read the nets that gained or lost a pin
set touched [dict create]
set source [open $stage_dir/nets_changed.txt]
while {[gets $source line] >= 0} {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "stage eco: changed net $name is not in the layout"
  }
  dict set touched [$net getName] $net
}
close $source
puts "stage eco: [dict size $touched] nets with new or other pins to route"

# mark them changed inside an incremental session, by taking one pin off and back on
# Their wires stay, so the router goes on from what is left of them and the clock leaves keep their shape.
global_route -start_incremental
dict for {name net} $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental

# route them on the tracks along the new guides
detailed_route -output_drc $stage_dir/5_route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# hold every released cell in size and place, then repair timing on extracted wires and reroute what the repair changed
set eco_names [dict create]
foreach step {patch repair} {
  set record [open $stage_dir/cells_$step.txt]
  while {[gets $record line] >= 0} {
    if {[lindex $line 0] eq "added"} {
      dict set eco_names [lindex $line 1] 1
    }
  }
  close $record
}
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {![dict exists $eco_names [$inst getName]]} {
    $inst setDoNotTouch 1
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
extract_for_timing
puts "timing on extracted wires before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
repair_timing_after_route -hold_margin $hold_margin -slew_margin $slew_margin -output_drc $stage_dir/5_route_drc.rpt
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}

# record the cells that the repair added
set record [open $stage_dir/cells_route.txt w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $record [list added [$inst getName] [[$inst getMaster] getName]]
    incr added
  }
}
close $record
puts "stage eco: $added cells added by the repair after routing"

# report the changed layout on extracted wires
check_routed_drc $stage_dir/5_route_drc.rpt
puts "stage eco: [check_wires] wiring faults"
extract_for_timing
report_corner_timing {max min}
report_design_area
puts "clock arrivals on extracted wires"
report_stage_clocks {ss ff}

write_db $stage_dir/5_route.odb
write_def $stage_dir/5_route.def
puts "stage eco: route done"
