# Code 31 ECO: list the changed nets on paths near the setup limit

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl

read_both_corners
read_db $stage_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
load_extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing
set block [ord::get_db_block]

# take each changed net whose worst pin has less setup slack than the margin
# The hold step keeps these nets on the route that the timing repair saw, and moves others around them.
set margin $::env(CRITICAL_MARGIN)
set source [open $stage_dir/nets_changed.txt]
set out [open $::env(OUT) w]
set count 0
while {[gets $source line] >= 0} {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    continue
  }
  set worst ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst < $margin} {
    puts $out [$net getName]
    incr count
  }
}
close $source
close $out
puts "stage eco: $count changed nets within $margin ps of the setup limit"
