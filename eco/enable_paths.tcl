# Worst paths into the field clock gates' enables

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl

read_both_corners
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
load_extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing

# report the operand and forwarded gates' enables apart from every other endpoint
set enables [get_pins -quiet {u_operand.field*.u_gate.u_icg/ENA u_forward_out.field*.u_gate.u_icg/ENA}]
if {[llength $enables] != 64} {
  error "enable paths: found [llength $enables] field clock gate enables, not 64"
}
foreach corner {ss ff} {
  foreach delay {max min} {
    puts "enable paths: corner $corner $delay"
    report_checks -to $enables -scenes $corner -path_delay $delay -format slack_only
  }
}
report_checks -to $enables -scenes ss -path_delay max -format full_clock_expanded
puts "enable paths: done"
