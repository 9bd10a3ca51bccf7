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

# For the record: the clk register nearest the mean on the other half of the trunk from the pick, measured
# as the constraints measure it. The trunk parts north and south at the height of the clk port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set split_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
proc half_of {pin split_y} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [expr {[lindex [$inst getLocation] 1] < $split_y ? "south" : "north"}]
}
lassign [::clock_arrival::measure clk] name pins means
set words [at_mean_arrival clk]
set pick [lindex $words [lsearch -exact $words -reference_pin]+1]
set pick_half [half_of $pick $split_y]
set ranked {}
dict for {pin corners} $pins {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising clk] || [half_of $pin $split_y] eq $pick_half} {
    continue
  }
  set off 0
  dict for {at time} [dict get $rising clk] {
    set off [expr {max($off, abs($time - [dict get $means $at]))}]
  }
  lappend ranked [list $off [get_full_name $pin]]
}
if {![llength $ranked]} {
  error "top references: $mode $corner has no clk register on the other half of the trunk"
}
lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off far
set out [open $::env(REFERENCE_FAR_OUT) w]
puts $out "$mode $corner clk $far"
foreach line [split [string trim [exec cat $::env(REFERENCE_OUT)]] "\n"] {
  if {[lindex $line 2] eq "reg_clk"} {
    puts $out $line
  }
}
close $out
puts [format "top references: %s %s clk on the other half (%s of the pick's %s half): %s, %.2f ps from the mean" \
  $mode $corner [expr {$pick_half eq "south" ? "north" : "south"}] $pick_half $far [expr {$off * 1e12}]]
puts "top references: done"
