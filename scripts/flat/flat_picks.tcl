# Clock references that the top's constraints pick in the flat design

set script_dir [file dirname [info script]]
source $script_dir/flat_design.tcl

read_flat_design func

# write the pick of each clock for every mode and corner
set out [open $::env(PICKS_OUT) w]
foreach clock {clk reg_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "flat picks: $clock has no reference register"
  }
  set pin [get_full_name [lindex $words $at+1]]
  puts "flat picks: $clock $pin"
  foreach mode {func shift} {
    foreach corner {SS TT FF} {
      puts $out "$mode $corner $clock $pin"
    }
  }
}
close $out
puts "flat picks: done"
exit 0
