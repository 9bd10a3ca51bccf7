# Clock trunk, taps and trees, then timing repair

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../../scripts/top_port_slack.tcl
source [file dirname [info script]]/../../scripts/clock/arrivals.tcl

read_both_corners
read_db $top_dir/9_scan_stitch.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc outline {key} {
  global block
  return [[odb::dbDoubleProperty_find $block top_$key] getValue]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# add a clock buffer at a place in microns, driving a new net
proc add_clock_buffer {name master_name x y} {
  global block db dbu
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

# keep a built trunk cell in place, on its layers, at double width and spacing, untouched by repair
proc keep_trunk_cell {inst} {
  global trunk_layers
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
  set net [[$inst findITerm Y] getNet]
  set_dont_touch [$net getName]
  assign_ndr -ndr clock_trunk -net [$net getName]
  keep_net_on_layers $trunk_layers [$net getName]
}

# A branch that feeds one clock pin of every partition copy: a root beside the spine centre, a buffer midway
# to each hub, a buffer at each hub and one at each row, which drives the pins of the row's two copies.
# Both halves have the same stages over the same lengths, so the eight pins are clocked alike. Returns the
# row buffers, south to north.
proc partition_branch {prefix source_net pin_name x root_stages} {
  global port_y south_hub north_hub tap_y stage_pattern block trunk_buffer channel_offset
  set held [$source_net isDoNotTouch]
  $source_net setDoNotTouch 0
  set root [add_clock_buffer ${prefix}_partitions $trunk_buffer $x [expr {$port_y + $channel_offset}]]
  feed $root $source_net
  $source_net setDoNotTouch $held
  set cells [list $root]
  for {set stage 2} {$stage <= $root_stages} {incr stage} {
    set next [add_clock_buffer ${prefix}_partitions$stage $trunk_buffer $x [expr {$port_y + $stage * $channel_offset}]]
    feed $next [[$root findITerm Y] getNet]
    lappend cells $next
    set root $next
  }
  set rows {}
  foreach {side hub pair} [list south $south_hub {0 1} north $north_hub {2 3}] {
    set middle [add_clock_buffer ${prefix}_part_${side}_mid $trunk_buffer $x [expr {($port_y + $hub) / 2}]]
    feed $middle [[$root findITerm Y] getNet]
    set hub_buffer [add_clock_buffer ${prefix}_part_${side}_hub $trunk_buffer $x $hub]
    feed $hub_buffer [[$middle findITerm Y] getNet]
    lappend cells $middle $hub_buffer
    foreach row $pair {
      set driver [add_clock_buffer ${prefix}_part_row[expr {$row + 1}] $trunk_buffer $x [lindex $tap_y $row]]
      feed $driver [[$hub_buffer findITerm Y] getNet]
      lappend cells $driver
      lappend rows $driver
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp $stage_pattern [$inst getName]] && [regexp {([0-7])$} [$inst getName] -> index]} {
      set pin [$inst findITerm $pin_name]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect [[[lindex $rows [expr {$index / 2}]] findITerm Y] getNet]
    }
  }
  return [list $cells $rows]
}

# find the clock nets and their sinks
set clk_net [[$block findBTerm clk] getNet]
set reg_clk_net [[$block findBTerm reg_clk] getNet]
set sinks [$clk_net getITerms]
puts "clk drives [llength $sinks] pins, reg_clk [llength [$reg_clk_net getITerms]]"

# read the trunk's places from the outline and the partition clock pins
set spine_x [expr {([outline spine_x0] + [outline east_x]) / 2}]
lassign [pin_center [$block findBTerm clk]] port_x port_y
set port_y [expr {$port_y / double($dbu)}]
set tap_y {}
for {set row 0} {$row < 4} {incr row} {
  set pin [[$block findInst u_stage[expr {2 * $row}]] findITerm clk]
  lappend tap_y [expr {[lindex [pin_center $pin] 1] / double($dbu)}]
}
set north_hub [expr {([lindex $tap_y 2] + [lindex $tap_y 3]) / 2}]
set south_hub [expr {([lindex $tap_y 0] + [lindex $tap_y 1]) / 2}]
odb::dbDoubleProperty_create $block top_clock_split_y $port_y
puts [format "trunk: port at y %.2f, spine centre x %.2f, hubs at y %.2f and %.2f, taps at y %s" \
  $port_y $spine_x $south_hub $north_hub [join [lmap y $tap_y {format %.2f $y}] ", "]]

# run the trunk from the west edge along the middle channel to the spine centre
set port_buffer [add_clock_buffer clk_port_buffer $trunk_buffer $trunk_port_inset $port_y]
foreach sink $sinks {
  $sink disconnect
}
feed $port_buffer $clk_net
set west_buffer [add_clock_buffer clk_west $trunk_buffer [expr {($trunk_port_inset + $spine_x) / 2}] $port_y]
feed $west_buffer [[$port_buffer findITerm Y] getNet]
set centre_buffer [add_clock_buffer clk_centre $trunk_buffer $spine_x $port_y]
feed $centre_buffer [[$west_buffer findITerm Y] getNet]

# split the trunk north and south, each half to a hub between two taps
set taps {}
foreach {side hub rows} [list south $south_hub {0 1} north $north_hub {2 3}] {
  set middle [add_clock_buffer clk_${side}_trunk $trunk_buffer $spine_x [expr {($port_y + $hub) / 2}]]
  feed $middle [[$centre_buffer findITerm Y] getNet]
  set hub_buffer [add_clock_buffer clk_${side}_hub $trunk_buffer $spine_x $hub]
  feed $hub_buffer [[$middle findITerm Y] getNet]
  foreach row $rows {
    set tap [add_clock_buffer clk_tap_row[expr {$row + 1}] $tap_buffer $spine_x [lindex $tap_y $row]]
    feed $tap [[$hub_buffer findITerm Y] getNet]
    lappend taps $tap
  }
}

# hang the partition clock pins and the top's clk sinks on the nearest row's tap
# The partition pins stay on the taps while the taps' trees are built, so that those trees are balanced
# against the registers inside the partitions; they move to a branch of their own afterwards.
set gated_nets {}
foreach sink $sinks {
  set inst [$sink getInst]
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  set row 0
  for {set candidate 1} {$candidate < 4} {incr candidate} {
    if {abs($y - [lindex $tap_y $candidate]) < abs($y - [lindex $tap_y $row])} {
      set row $candidate
    }
  }
  if {[regexp $stage_pattern [$inst getName]]} {
    set row [expr {[string index [$inst getName] end] / 2}]
  }
  $sink connect [[[lindex $taps $row] findITerm Y] getNet]
  incr row_sinks($row)
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_nets [[$gated getNet] getName]
  }
}
foreach row {0 1 2 3} {
  puts "tap of row [expr {$row + 1}]: $row_sinks($row) sinks"
}
puts "clock gates behind the taps: [llength $gated_nets]"

# legalize the trunk, then keep it as built
detailed_placement
set trunk_cells [list $port_buffer $west_buffer $centre_buffer]
foreach inst [$block getInsts] {
  if {[string match clk_*_trunk [$inst getName]] || [string match clk_*_hub [$inst getName]]} {
    lappend trunk_cells $inst
  }
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $trunk_cells {
  keep_trunk_cell $inst
}
set_dont_touch [$clk_net getName]
foreach tap $taps {
  $tap setPlacementStatus FIRM
}

# build the trees behind the clock gates first
# The tree builder balances a gate only against the delay that already stands behind it, so the gated
# trees must exist before the trees below the taps are built.
build_clock_tree_within_skew $cts_max_skew -clk_nets $gated_nets -root_buf $cts_root_buffer -buf_list $cts_buffers

# build the trees below the taps
# Each tap's tree takes the partitions' clock pins with the clock latency inside that their timing view
# gives, so the station flops are balanced to the partitions' registers.
set tap_nets [lmap tap $taps {[[$tap findITerm Y] getNet] getName}]
build_clock_tree_within_skew $cts_max_skew -clk_nets $tap_nets -root_buf $cts_root_buffer -buf_list $cts_buffers

# move the partition clk pins to a branch of their own from the trunk
# Every path between a partition copy and a top register then parts at the trunk buffer that feeds the
# branch, whatever the register, so the reconvergence credit that a copy gets against the top's reference
# register is the same for every register that the constraints can pick (plan, Clocking). The leaf buffers
# that the pins leave keep their place in the taps' trees.
set source [set $partition_root_source]
lassign [partition_branch clk [[$source findITerm Y] getNet] clk [expr {$spine_x - $branch_offset}] \
  $clk_branch_root_stages] clk_branch
detailed_placement
foreach inst $clk_branch {
  keep_trunk_cell $inst
}

# reg_clk: a trunk from the port at the north end down the spine to the centre, the same branch to the
# partitions' reg_clk pins, and the register decode's tree fed from the branch's northern row
# The register decode's tree then adds about what a partition adds inside, so the decode registers clock
# with the partitions' reg_clk registers.
lassign [pin_center [$block findBTerm reg_clk]] reg_port_x reg_port_y
set reg_port_y [expr {$reg_port_y / double($dbu)}]
set reg_x [expr {$spine_x + $branch_offset}]
set reg_sinks [$reg_clk_net getITerms]
foreach sink $reg_sinks {
  $sink disconnect
}
set reg_port_buffer [add_clock_buffer reg_clk_port_buffer $trunk_buffer [expr {$reg_port_x / double($dbu)}] \
  [expr {$reg_port_y - $trunk_port_inset}]]
feed $reg_port_buffer $reg_clk_net
set reg_trunk [list $reg_port_buffer]
set previous $reg_port_buffer
set reg_stages [expr {max(1, int(ceil(($reg_port_y - $port_y) / $trunk_stage_length)))}]
for {set stage 1} {$stage <= $reg_stages} {incr stage} {
  set y [expr {$reg_port_y - ($reg_port_y - $port_y) * $stage / double($reg_stages)}]
  set buffer [add_clock_buffer reg_clk_trunk$stage $trunk_buffer $reg_x $y]
  feed $buffer [[$previous findITerm Y] getNet]
  lappend reg_trunk $buffer
  set previous $buffer
}
lassign [partition_branch reg_clk [[$previous findITerm Y] getNet] reg_clk $reg_x 1] reg_branch reg_rows
set decode_root [add_clock_buffer reg_clk_decode $trunk_buffer $reg_x [expr {$reg_port_y - 2 * $trunk_port_inset}]]
feed $decode_root [[[lindex $reg_rows end] findITerm Y] getNet]
set decode_net [[$decode_root findITerm Y] getNet]
set reset_sinks {}
foreach sink $reg_sinks {
  set name [[$sink getInst] getName]
  if {[string match u_reset_dist.* $name]} {
    lappend reset_sinks $sink
  } elseif {![regexp $stage_pattern $name]} {
    $sink connect $decode_net
  }
}

# feed the port reset synchronizer at the spine centre from the nearest row of the branch
# Left on the decode's tree, these few flops 330 um south of the decode would stretch it to four levels and
# clock the decode far behind the partitions' reg_clk registers.
set reset_y 0.0
foreach sink $reset_sinks {
  lassign [[$sink getInst] getLocation] x y
  set reset_y [expr {$reset_y + $y / double($dbu) / [llength $reset_sinks]}]
}
set reset_row [lindex $reg_rows 0]
foreach row $reg_rows {
  if {abs([lindex [$row getLocation] 1] / double($dbu) - $reset_y) <
      abs([lindex [$reset_row getLocation] 1] / double($dbu) - $reset_y)} {
    set reset_row $row
  }
}
set reset_root [add_clock_buffer reg_clk_reset $trunk_buffer $reg_x $reset_y]
feed $reset_root [[$reset_row findITerm Y] getNet]
foreach sink $reset_sinks {
  $sink connect [[$reset_root findITerm Y] getNet]
}
puts "reg_clk: trunk of [llength $reg_trunk] buffers, decode tree of [llength [$decode_net getITerms]] pins,\
  [llength $reset_sinks] reset flops fed from [$reset_row getName]"
detailed_placement
foreach inst [concat $reg_trunk $reg_branch [list $reset_root]] {
  keep_trunk_cell $inst
}
set_dont_touch [$reg_clk_net getName]

# build the decode's tree, then keep its root
# The root's output net is held only after the tree is built, since the tree builder leaves a held net
# unbuffered and one buffer would then drive every decode register.
build_clock_tree_within_skew $cts_max_skew -clk_nets [list [$decode_net getName]] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers
detailed_placement
keep_trunk_cell $decode_root

# time with the tree, so the port budgets count from the register mean
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
puts "clock arrivals after the tree"
report_top_clocks {ss ff}
report_clock_latency -include_internal_latency

# repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# hold the partition pins to their budgets: pad those that miss the -min, upsize ahead of those over the -max
read_partition_budgets $::env(STAGE_SDC)
set latencies [dict create \
  ss [read_partition_latency [file rootname $::env(STAGE_LIB)].latency] \
  ff [read_partition_latency [file rootname $::env(STAGE_FAST_LIB)].latency]]
pad_partition_budgets ss ff $latencies $budget_pad $budget_margin $budget_weak_buffer
speed_partition_budgets ss ff $latencies $budget_margin $budget_strong_buffer
detailed_placement
check_placement -verbose

# report both corners
estimate_parasitics -placement
report_corner_timing {max min}
report_partition_port_slack
report_budget_margins "own references" ss ff $latencies $budget_target
report_design_area
puts "clock arrivals after repair"
report_top_clocks {ss ff}
report_clock_latency -include_internal_latency

write_db $top_dir/10_cts.odb
write_def $top_dir/10_cts.def
