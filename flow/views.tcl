# Abstract and timing views of the stage

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/flat/outside.tcl

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Each timing view is written in a session that holds its one corner. With
# several corners loaded, every view takes the slow clock-to-output.
set processes {slow SS typical TT fast FF abstract SS}
define_corners $view
read_corner_liberty $view [dict get $processes $view]
read_db $stage_dir/final.odb

# read the constraints with the tree built, without port drivers, which
# would count a driving cell into every arc of the view, and with the budgets as
# they stand
set ::clock_tree_built 1
set ::ADF_MODE func
set ::ADF_NO_DRIVERS 1
set ::ADF_INPUT_HOLD_ALLOWANCE 0
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
load_extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing

if {$view eq "abstract"} {
  # write the abstract, the netlist and the parasitics
  # The kit's extraction rules hold one corner, so one SPEF serves every corner.
  write_abstract_lef -bloat_occupied_layers $views_dir/adf_stage.lef
  write_verilog $views_dir/adf_stage.v
  extract_parasitics
  write_spef $views_dir/adf_stage.spef
} else {
  # write the timing view of this corner
  report_worst_slack -max
  report_worst_slack -min

  # write the mean clock latency from each clock pin to the registers, which the top's budget pass reads
  set file [open $views_dir/adf_stage_$view.latency w]
  foreach clock {clk reg_clk} {
    lassign [register_means [dict get [registers_by_level $clock] top] $view $clock] early late
    puts $file [format "%s %.3f %.3f" $clock $early $late]
  }
  close $file
  write_timing_model -scene $view -library_name adf_stage_$view -cell_name adf_stage $views_dir/adf_stage_$view.lib
}
puts "wrote the $view view"
