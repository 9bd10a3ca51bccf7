# Delays outside each partition copy, for its port budgets

set script_dir [file dirname [info script]]
source $script_dir/flat_design.tcl
source $script_dir/port_paths.tcl

set corner ss
set out_file $::env(FLAT_DIR)/outside_delays.tsv
read_flat_design func

# read the partition budgets of the functional mode from its constraints
set budget_names {addr addr_in op op_out fwd_in fwd_in fwd_out fwd_out rst_n rst_in reg_in reg_in reg_out reg_out
  scan_in scan_in_core scan_out scan_out_core}
set file [open $::env(STAGE_SDC)]
set text [read $file]
close $file
set budgets [dict create]
foreach {group variable} $budget_names {
  if {![regexp "\n\\s*set $variable (\[0-9.\]+)\n" $text -> value]} {
    error "no budget $variable in $::env(STAGE_SDC)"
  }
  dict set budgets $group $value
}
foreach clock {clk reg_clk} {
  dict set periods $clock [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]
}
set uncertainty 27.0
if {[regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> value]} {
  set uncertainty $value
}

# The last scan chain of a partition holds its reg_clk flops and takes the register port's budgets.
proc budget_group {pin chains} {
  set name [get_property $pin lib_pin_name]
  set group [port_group $name]
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index] && $index == $chains - 1} {
    set group [expr {$direction eq "in" ? "reg_in" : "reg_out"}]
  }
  return $group
}

proc group_clock {group} {
  return [expr {$group in {reg_in reg_out} ? "reg_clk" : "clk"}]
}

# mean early and late clock arrival at a copy's registers
proc register_means {pins corner clock} {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin $pins {
    set range [clock_arrival_range $pin $corner $clock]
    if {$range ne ""} {
      set early [expr {$early + [lindex $range 0]}]
      set late [expr {$late + [lindex $range 1]}]
      incr count
    }
  }
  if {!$count} {
    error "no $clock arrival at the registers"
  }
  return [list [expr {$early / $count}] [expr {$late / $count}]]
}

# late arrival of data at a pin for each edge, launched by a clock
proc data_arrivals {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) f (\[-0-9.\]+):(\[-0-9.\]+)" $line -> \
           rise_early rise_late fall_early fall_late]} {
      return [list rise $rise_late fall $fall_late]
    }
  }
  return {}
}

set levels [dict create]
foreach clock {clk reg_clk} {
  dict for {level pins} [registers_by_level $clock] {
    dict set levels $clock $level $pins
  }
}

# measure every budgeted pin of every copy
set out [open $out_file w]
puts $out "copy\tgroup\tpin\toutside_ps"
set seen [dict create]
foreach copy [partition_copies] {
  set chains [llength [get_pins $copy/scan_in*]]
  foreach clock {clk reg_clk} {
    dict set means $clock [register_means [dict get $levels $clock $copy] $corner $clock]
  }
  foreach pin [get_pins $copy/*] {
    set group [budget_group $pin $chains]
    if {$group eq ""} {
      continue
    }
    set clock [group_clock $group]
    lassign [dict get $means $clock] mean_early mean_late
    set arrivals [data_arrivals $pin $corner $clock]
    if {![llength $arrivals]} {
      continue
    }
    set outside ""
    if {[get_property $pin direction] eq "input"} {
      # from the copy's mean register clock to the data at its pin
      foreach {edge time} $arrivals {
        set value [expr {$time - $mean_late}]
        if {$outside eq "" || $value > $outside} {
          set outside $value
        }
      }
    } else {
      # from the data at the pin to the next edge at the copy's mean register clock
      foreach {edge time} $arrivals {
        set ends [find_timing_paths -${edge}_through $pin -path_delay max -scenes $corner -group_path_count 1]
        set slack [worst_end_slack $ends]
        if {$slack eq ""} {
          continue
        }
        set required [expr {$time + [sta::time_sta_ui $slack]}]
        set value [expr {[dict get $periods $clock] - $uncertainty + $mean_early - $required}]
        if {$outside eq "" || $value > $outside} {
          set outside $value
        }
      }
    }
    if {$outside eq ""} {
      continue
    }
    puts $out [format "%s\t%s\t%s\t%.1f" $copy $group [get_full_name $pin] $outside]
    if {![dict exists $seen $group $copy] || $outside > [dict get $seen $group $copy]} {
      dict set seen $group $copy $outside
    }
  }
}
close $out

# print the largest outside delay of each group by copy, and the budgets from them
set copies [partition_copies]
puts "outside delay by port group and copy at corner $corner (ps), from the copy's mean register clock"
puts [format "%-8s %s %8s %8s %8s" group [join [lmap copy $copies {format %8s [string range $copy 2 end]}] ""] \
  largest budget new]
foreach {group variable} $budget_names {
  if {![dict exists $seen $group]} {
    continue
  }
  set line [format "%-8s" $group]
  set largest ""
  foreach copy $copies {
    if {[dict exists $seen $group $copy]} {
      set value [dict get $seen $group $copy]
      append line [format " %7.1f" $value]
      if {$largest eq "" || $value > $largest} {
        set largest $value
      }
    } else {
      append line [format " %7s" -]
    }
  }
  set new [expr {int(ceil($largest / 5.0 - 1e-9)) * 5}]
  append line [format " %8.1f %8s %8d" $largest [dict get $budgets $group] $new]
  puts $line
}

# print each copy's margin under both budget sets: budget less the outside delay seen
puts "budget less outside delay, worst group of each copy (ps)"
puts [format "%-10s %9s %-8s %9s %-8s" copy "first" group "new" group]
foreach copy $copies {
  set worst_first ""
  set worst_new ""
  foreach {group variable} $budget_names {
    if {![dict exists $seen $group $copy]} {
      continue
    }
    set value [dict get $seen $group $copy]
    set largest [tcl::mathfunc::max {*}[dict values [dict get $seen $group]]]
    set new [expr {int(ceil($largest / 5.0 - 1e-9)) * 5}]
    set first_margin [expr {[dict get $budgets $group] - $value}]
    set new_margin [expr {$new - $value}]
    if {$worst_first eq "" || $first_margin < [lindex $worst_first 0]} {
      set worst_first [list $first_margin $group]
    }
    if {$worst_new eq "" || $new_margin < [lindex $worst_new 0]} {
      set worst_new [list $new_margin $group]
    }
  }
  puts [format "%-10s %9.1f %-8s %9.1f %-8s" $copy {*}$worst_first {*}$worst_new]
}
report_copy_port_slack {ss ff}
puts "wrote $out_file"
puts "outside delays: done"
exit 0
