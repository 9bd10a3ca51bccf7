# Electrical repair and detailed placement

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl

read_slow_liberty
read_db $stage_dir/8_scan_stitch.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# repair slew, load and fanout, scan_en included although the mode holds it
estimate_parasitics -placement
repair_design_with_held_ports
global_connect

# legalize
detailed_placement
improve_placement
check_placement -verbose

# report slow-corner timing and area
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $stage_dir/9_repair.odb
write_def $stage_dir/9_repair.def
