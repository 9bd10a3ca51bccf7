#!/usr/bin/env tclsh
# Swaps and delay cells that bring short partition pins within their budgets

if {[llength $argv] < 4} {
  puts stderr "usage: budget_plan.tcl TARGET_PS CHANGES SHORT TRIALS..."
  exit 2
}
set trial_files [lassign $argv target changes_file short_file]

# read every trial: the margin of each pin's neighbour under each master, by session
set sessions {}
set margins [dict create]
set cells [dict create]
foreach path $trial_files {
  if {![file readable $path]} {
    puts "budget plan: FAIL, missing $path"
    exit 1
  }
  set file [open $path]
  gets $file header
  if {$header ne "mode\tcorner\tcheck\tpin\tgroup\tcell\tcurrent\tmaster\tmargin_ps"} {
    puts "budget plan: FAIL, $path is not a trial table"
    exit 1
  }
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] mode corner check pin group cell current master margin
    lappend sessions "$mode $corner"
    dict set cells $pin [list $group $cell $current]
    if {$cell eq "-" || $margin eq "-"} {
      continue
    }
    dict set margins $pin $master "$mode $corner" $margin
  }
  close $file
}
set sessions [lsort -unique $sessions]
puts "budget plan: [dict size $cells] pins in sessions [join $sessions {, }], target $target ps"

# the smallest margin of a master over every session that times the pin
proc worst {pin master} {
  global margins
  if {![dict exists $margins $pin $master]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[dict values [dict get $margins $pin $master]]]
}

# change a pin whose present cell misses the target, where a change meets it
set changes [open $changes_file w]
set short [open $short_file w]
puts $short "pin\tgroup\tcell\tcurrent\tcurrent_ps\tbest\tbest_ps"
set swapped 0
set padded 0
set left 0
set short_inputs {}
dict for {pin facts} $cells {
  lassign $facts group cell current
  if {$cell eq "-"} {
    puts $short [join [list $pin $group - - - - -] "\t"]
    incr left
    continue
  }
  set now [worst $pin $current]
  if {$now ne "" && $now >= $target} {
    continue
  }
  # a swap first, then a delay cell in front of the pin, each the one whose worst margin is largest
  set chosen ""
  set best $current
  set best_margin $now
  foreach kind {swap pad} {
    foreach master [lsort [dict keys [dict get $margins $pin]]] {
      set is_pad [string match pad:* $master]
      if {$is_pad != ($kind eq "pad")} {
        continue
      }
      set margin [worst $pin $master]
      if {$margin ne "" && ($best_margin eq "" || $margin > $best_margin)} {
        set best $master
        set best_margin $margin
      }
    }
    if {$best ne $current && $best_margin >= $target} {
      set chosen $best
      break
    }
  }
  if {$chosen eq ""} {
    puts $short [join [list $pin $group $cell $current $now $best $best_margin] "\t"]
    incr left
    if {$group in {addr fwd_in rst_n reg_in scan_in}} {
      lappend short_inputs $pin
    }
  } elseif {[string match pad:* $chosen]} {
    puts $changes [list pad $pin [string range $chosen 4 end]]
    incr padded
  } else {
    puts $changes [list swap $cell $chosen]
    incr swapped
  }
}
close $changes
close $short
puts "budget plan: $swapped swaps and $padded delay cells written to $changes_file, $left pins left short in $short_file"
if {[info exists ::env(PAD_PINS_OUT)]} {
  set file [open $::env(PAD_PINS_OUT) w]
  foreach pin $short_inputs {
    puts $file $pin
  }
  close $file
  puts "budget plan: [llength $short_inputs] short inputs that a delay cell may serve, in $::env(PAD_PINS_OUT)"
}
puts "budget plan: done"
