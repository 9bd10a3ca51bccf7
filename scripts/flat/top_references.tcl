# Clock references of the top's port budgets

source [file dirname [info script]]/../../flow/top/kit.tcl

# One session holds one mode and one corner, as the top's sign-off reads it, so the references
# are those of the top's own registers with the partitions as their timing views. The flops' and clock
# gates' views come from SEQ_LIB_DIR, whose clock gates time their clock arc whatever the enables hold.
set mode $::env(REFERENCE_MODE)
set corner $::env(REFERENCE_CORNER)
set views {SS slow TT typical FF fast}
if {![dict exists $views $corner]} {
  error "top references: unknown corner $corner"
}
define_corners $corner
foreach vt $vt_tags {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty -corner $corner $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty -corner $corner $::env(STAGE_VIEWS)/adf_stage_[dict get $views $corner].lib
read_def $::env(TOP_DEF)

# extract with the kit's via resistances, which the database's cut layers lack
set file [open $platform_dir/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(REFERENCE_SPEF)
read_spef $::env(REFERENCE_SPEF)

# read the constraints with the tree built
set ::ADF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# write the register that each clock's budgets count from
set out [open $::env(REFERENCE_OUT) w]
foreach clock {clk reg_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "top references: $mode $corner $clock has no reference register"
  }
  set pin [get_full_name [lindex $words $at+1]]
  puts $out "$mode $corner $clock $pin"
  puts "top references: $mode $corner $clock $pin"
}
close $out
puts "top references: done"
