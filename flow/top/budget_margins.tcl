# Budget margins of every partition copy on a top database, with the top's own clk reference or one held
# at a named register (CLK_REFERENCE), on placement parasitics
# With the top's own reference the session also names the register nearest the mean on the other half of
# the trunk, which a second session holds, so that a change of pick shows before routing.

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/../../scripts/clock/arrivals.tcl

read_both_corners
read_db $::env(MARGIN_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set ::clock_tree_built 1
set folder [file dirname $::env(MARGIN_REPORT)]
estimate_parasitics -placement
set held [expr {[info exists ::env(CLK_REFERENCE)] && $::env(CLK_REFERENCE) ne ""}]
if {$held} {
  read_sdc_with_clk_reference $::env(TOP_SDC) $::env(CLK_REFERENCE) $folder
} else {
  read_sdc $::env(TOP_SDC)
}
read_partition_budgets $::env(STAGE_SDC)
set latencies [dict create \
  ss [read_partition_latency [file rootname $::env(STAGE_LIB)].latency] \
  ff [read_partition_latency [file rootname $::env(STAGE_FAST_LIB)].latency]]
if {!$held} {
  foreach clock {clk reg_clk} {
    puts "reference $clock: [get_full_name [lindex [at_mean_arrival $clock] 3]]"
  }
  set split_y [[odb::dbDoubleProperty_find $block top_clock_split_y] getValue]
  puts "far half reference: [far_half_reference {ss ff} $split_y]"
}
report_budget_margins [expr {$held ? "clk reference held at $::env(CLK_REFERENCE)" : "own references"}] \
  ss ff $latencies $budget_target
puts "budget margins: done"
