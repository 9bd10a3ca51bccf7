# Code 31 ECO: repair the new cells' nets before routing

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/open_spans.tcl

read_both_corners
read_db $stage_dir/3_scan.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# hold every released cell, so that repair acts on the ECO's cells and the nets they load
set eco_names [dict create]
set record [open $stage_dir/cells_patch.txt]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    dict set eco_names [lindex $line 1] 1
  }
}
close $record
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {![dict exists $eco_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# repair slew, load and fanout, then setup, on wires estimated from the placement
# The margin covers what routing costs the new cells' paths, about 65 ps in the first route without it.
set eco_setup_margin 40
estimate_parasitics -placement
puts "before repair"
report_worst_slack -max
report_tns -max
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
global_connect

# legalize the new and repair cells around the locked layout
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $eco_names $name]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set open_spans [open_row_spans $block]
set blockages {}
foreach span $open_spans {
  lappend blockages [odb::dbBlockage_create $block {*}$span]
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {name placement} $status {
  set inst [$block findInst $name]
  $inst setPlacementStatus $placement
  $inst setDoNotTouch 0
}
check_placement -verbose
set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} {
    lappend moved $inst
  }
}
set inside [cells_in_spans $moved $open_spans]
if {$inside} {
  error "stage eco: $inside new or repair cells stand in row spans without a row beside them"
}

# record the repair cells and their nets
set record [open $stage_dir/cells_repair.txt w]
set touched [open $stage_dir/nets_repair.txt w]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  puts $record [list added [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $touched [list [$net getName]]
    }
  }
  incr added
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    puts $record [list removed $name repair]
  }
}
close $record
close $touched
puts "stage eco: $added repair cells added"

# report slow-corner timing on estimated wires
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $stage_dir/4_repair.odb
write_def $stage_dir/4_repair.def
write_verilog $stage_dir/4_repair.v
puts "stage eco: repair done"
