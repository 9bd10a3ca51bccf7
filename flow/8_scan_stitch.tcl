# Scan chains by location

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common/scan.tcl

read_db $stage_dir/7_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# size the chains: the clk flops in equal chains, the reg_clk flops in the last port's chain
set flops [scan_flops_by_clock $block {clk reg_clk}]
set chain_ports [scan_port_count $block]
set clk_count [llength [dict get $flops clk]]
set reg_count [llength [dict get $flops reg_clk]]
set clk_chains [expr {($clk_count + $chain_max_length - 1) / $chain_max_length}]
puts "scan flops: $clk_count on clk in $clk_chains chains, $reg_count on reg_clk in 1 chain, $chain_ports port pairs"
if {$clk_chains + 1 > $chain_ports || $reg_count > $chain_max_length} {
  error "the flops need [expr {$clk_chains + 1}] chains of at most $chain_max_length, and there are $chain_ports ports"
}

# cut the clk flops into compact groups along a serpentine of bands
set groups {}
set chain 0
foreach group [equal_groups [serpentine [dict get $flops clk] $scan_band] $clk_chains] {
  lappend groups [list $chain clk $group]
  incr chain
}
lappend groups [list [expr {$chain_ports - 1}] reg_clk [dict get $flops reg_clk]]

# wire each chain: scan_in to the first SI, QN to the next SI, the last QN through a buffer to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $stage_dir/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"
foreach group $groups {
  lassign $group chain clock insts
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # order the chain from the lower-left corner of its scan_in pin
  # The top starts its chains from the pin's centre instead. Changing either start can reorder the chains.
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set start [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
  set order [nearest_order $insts $start]
  set last_net [wire_chain $order [port_net $block $scan_in]]

  # drive scan_out from the last flop through a buffer placed on that flop
  set buffer [drive_port $block $buffer_master "scan_out_buffer_$chain" $last_net $scan_out]
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  write_chain $chain_file $chain $clock [lmap inst $order {$inst getName}]
  puts [format "chain %2d: %-7s %3d flops" $chain $clock [llength $order]]
}
close $chain_file
global_connect

write_db $stage_dir/8_scan_stitch.odb
write_def $stage_dir/8_scan_stitch.def
