# Global placement

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl

read_slow_liberty
read_db $stage_dir/6_scan_swap.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density
report_design_area

write_db $stage_dir/7_place.odb
write_def $stage_dir/7_place.def
