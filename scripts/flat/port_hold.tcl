# Hold of the top's input ports at the fast corner

set script_dir [file dirname [info script]]
source $script_dir/flat_design.tcl

# time the fast corner alone under the fast corner's reference as the top's sign-off takes it, or both
# corners under the register that the constraints pick in the flat design, as the flat checks do
set margin $::env(PORT_HOLD_MARGIN)
read_flat_design func

# list every top register fed from a top input port with less hold slack than the margin
set ends [dict create]
foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[string first / $start] >= 0 || [string first / $end] < 0 || [regexp {^u_stage[0-7]/} $end]} {
    continue
  }
  set slack [get_property $path slack]
  if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
    dict set ends $end $slack
  }
}

# write them with their slack
set file [open $::env(PORT_HOLD_OUT) w]
dict for {end slack} $ends {
  puts $file [list $end $slack]
  puts [format "port hold: %s %.1f ps at FF" $end $slack]
}
close $file
puts "port hold: [dict size $ends] ends under $margin ps written to $::env(PORT_HOLD_OUT)"
