# Scan flop swap

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/scan.tcl
read_slow_liberty

read_db $top_dir/5_taps.odb
set block [ord::get_db_block]

# swap the top's own flops, the synchronizer first stages left out
lassign [swap_scan_flops $block [$block findNet scan_en] $scan_swap_map $sync_first_pattern] swapped kept
global_connect
puts "swapped $swapped flops, kept [llength $kept] synchronizer first stages out of the chains: $kept"

# stop on a register that has no scan twin
require_scan_twins $block $kept

write_db $top_dir/6_scan_swap.odb
write_def $top_dir/6_scan_swap.def
