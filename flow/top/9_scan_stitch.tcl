# Scan chains by location

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../../scripts/top_port_slack.tcl
read_slow_liberty

read_db $top_dir/8_place.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# find the top's own chain ports, which follow the eight partitions' groups
set chain_ports [scan_port_count $block]
set partition_chains 0
foreach mterm [[$db findMaster $stage_master] getMTerms] {
  if {[string match {scan_in\[*} [$mterm getName]]} {
    incr partition_chains
  }
}
set first_chain [expr {8 * $partition_chains}]
set top_ports [expr {$chain_ports - $first_chain}]

# size the chains: the clk flops in equal chains, the reg_clk flops in the last port's chain
set flops [scan_flops_by_clock $block {clk reg_clk}]
set clk_count [llength [dict get $flops clk]]
set reg_count [llength [dict get $flops reg_clk]]
set clk_chains [expr {($clk_count + $chain_max_length - 1) / $chain_max_length}]
puts "scan flops: $clk_count on clk in $clk_chains chains, $reg_count on reg_clk in 1 chain,\
  ports $first_chain to [expr {$chain_ports - 1}]"
if {$clk_chains + 1 != $top_ports || $reg_count > $chain_max_length} {
  error "the flops need [expr {$clk_chains + 1}] chains of at most $chain_max_length, and the top has $top_ports ports"
}

# cut the clk flops into compact groups along a serpentine of bands, south to north, and give them the clk
# chain ports in the same order, each port pair lying beside its stretch of the spine
set keyed {}
for {set chain $first_chain} {$chain < $first_chain + $clk_chains} {incr chain} {
  lappend keyed [list $chain [lindex [port_location [$block findBTerm "scan_in\[$chain\]"]] 1]]
}
set ports [lmap item [lsort -real -index 1 $keyed] {lindex $item 0}]
set groups {}
foreach group [equal_groups [serpentine [dict get $flops clk] $scan_band] $clk_chains] chain $ports {
  lappend groups [list $chain clk $group]
}
lappend groups [list [expr {$chain_ports - 1}] reg_clk [dict get $flops reg_clk]]

# place a port buffer inside the edge next to its port
proc place_port_buffer {buffer bterm} {
  global core dbu port_buffer_inset
  set inset [expr {round($port_buffer_inset * $dbu)}]
  lassign [port_location $bterm] x y
  set master [$buffer getMaster]
  set x [expr {min(max(round($x * $dbu), [$core xMin] + $inset), [$core xMax] - $inset) - [$master getWidth] / 2}]
  set y [expr {min(max(round($y * $dbu), [$core yMin] + $inset), [$core yMax] - $inset) - [$master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [$buffer getName]
}

# wire each chain: scan_in through a port buffer to the first SI, QN to the next SI, the last QN through a
# port buffer to scan_out
set in_master [$db findMaster $port_buffer]
set out_master [$db findMaster $output_port_buffer]
set chains {}
foreach group $groups {
  lassign $group chain clock insts
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set order [nearest_order $insts [port_location $scan_in]]

  set port_net [port_net $block $scan_in]
  set in_buffer [odb::dbInst_create $block $in_master "scan_in_${chain}_port_buffer"]
  set in_net [odb::dbNet_create $block "scan_in_${chain}_port"]
  [$in_buffer findITerm A] connect $port_net
  [$in_buffer findITerm Y] connect $in_net
  place_port_buffer $in_buffer $scan_in
  set last_net [wire_chain $order $in_net]

  # drive scan_out from the last flop through a port buffer
  set out_buffer [drive_port $block $out_master "scan_out_${chain}_port_buffer" $last_net $scan_out]
  place_port_buffer $out_buffer $scan_out

  lassign [centre [lindex $order 0]] first_x first_y
  lassign [centre [lindex $order end]] last_x last_y
  puts [format "chain %3d: %-7s %3d flops, first at (%.1f, %.1f), last at (%.1f, %.1f)" $chain $clock [llength $order] \
    $first_x $first_y $last_x $last_y]
  lappend chains [list $chain $clock [lmap inst $order {$inst getName}]]
}
global_connect

# write every chain of the top: each partition copy's chains under its own ports, then the top's own
set stage_chains {}
set channel [open $::env(STAGE_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+(\S+)\s+\d+} $line -> index clock]} {
    lappend stage_chains [list $index $clock]
    set members($index) {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend members($index) $name
  }
}
close $channel
if {[llength $stage_chains] != $partition_chains} {
  error "$::env(STAGE_CHAINS) lists [llength $stage_chains] chains, the partition has $partition_chains"
}
set chain_file [open $top_dir/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {![regexp $stage_pattern $inst -> stage]} {
    continue
  }
  foreach item $stage_chains {
    lassign $item index clock
    write_chain $chain_file [expr {$stage * $partition_chains + $index}] $clock \
      [lmap name $members($index) {string cat $inst/ $name}]
  }
}
foreach item $chains {
  write_chain $chain_file {*}$item
}
close $chain_file
puts "wrote $top_dir/scan_chains.txt: [expr {8 * $partition_chains}] partition chains and [llength $chains] top chains"

# repair slew, capacitance and fanout of the new nets, and of the scan enable with its case analysis lifted
# A constant net is not repaired, and the scan enable now reaches every top flop.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# legalize the port buffers and repair cells
detailed_placement
check_placement -verbose

# report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_wns
report_tns
report_checks -path_delay max -through [get_nets -quiet scan_in_*_port] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_partition_port_slack
report_design_area

write_db $top_dir/9_scan_stitch.odb
write_def $top_dir/9_scan_stitch.def
