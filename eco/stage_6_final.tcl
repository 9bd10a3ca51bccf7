# Code 31 ECO: fill, checks and final views

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/common/reports.tcl
source [file dirname [info script]]/../scripts/stage_clock_report.tcl
set_thread_count $route_threads

read_both_corners
read_db $stage_dir/5_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
load_extraction_rules $platform_dir/rcx_patterns.rules

# fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# check the wiring and the rules once more
check_wires
drt::check_drc -output_file $stage_dir/13_final_drc.rpt

# write the layout before extraction, which drops the router's patches
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

# report timing on extracted wires at both corners
extract_for_timing
report_corner_timing {max min}
report_clock_skew
report_design_area
report_cell_usage
puts "clock arrivals on extracted wires"
report_stage_clocks {ss ff}

# check the scan enable's slew, which its case analysis hides from the reports above
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators

# report hold in the shift mode, which the functional mode's repair covers
set ::ADF_MODE shift
read_sdc $::env(SDC)
foreach corner {ss ff} {
  puts "shift mode, corner $corner min"
  report_checks -scenes $corner -path_delay min -format slack_only
}
report_checks -path_delay min -format full_clock_expanded
