# Outside delays of partition pins, as the partition budgets count them

source [file dirname [info script]]/port_paths.tcl

# read a mode's partition budgets from its constraints, with the clock periods and uncertainties that the
# outside delays need
# The shift mode gives every port one -max budget, and the scan inputs take their setup check there.
proc read_partition_budgets {sdc {mode func}} {
  global budget_names budgets min_budgets hold_only_groups periods uncertainty hold_uncertainty
  set budget_names {addr addr_in op op_out fwd_in fwd_in fwd_out fwd_out rst_n rst_in reg_in reg_in reg_out reg_out
    scan_in scan_in_core scan_out scan_out_core}
  set file [open $sdc]
  set text [read $file]
  close $file
  set shift_names {}
  if {$mode eq "shift"} {
    if {![regexp {\n\s*foreach budget \{([^\}]*)\} \{\s*set \$budget ([0-9.]+)\s*\}} $text -> shift_names shift_value]} {
      error "no shift mode budgets in $sdc"
    }
  }
  # A group without a -min variable has the constraints' literal 0. The scan inputs have no -max budget in
  # the functional mode, whose setup check they do not take.
  set budgets [dict create]
  set min_budgets [dict create]
  set hold_only_groups [expr {$mode eq "shift" ? {} : {scan_in}}]
  foreach {group variable} $budget_names {
    if {$variable in $shift_names} {
      dict set budgets $group $shift_value
    } elseif {[regexp "\n\\s*set $variable (\[0-9.\]+)\n" $text -> value]} {
      dict set budgets $group $value
    } elseif {$group ni $hold_only_groups} {
      error "no budget $variable in $sdc"
    }
    set value 0
    regexp "\n\\s*set ${variable}_min (\[0-9.\]+)\n" $text -> value
    dict set min_budgets $group $value
  }
  foreach clock {clk reg_clk} {
    dict set periods $clock [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]
  }
  set uncertainty 27.0
  if {[regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> value]} {
    set uncertainty $value
  }
  set hold_uncertainty 8.0
  if {[regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> value]} {
    set hold_uncertainty $value
  }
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

# early and late arrival of data at a pin for each edge, launched by a clock
# A path that a false path ends has no late arrival, printed as dashes.
proc data_arrivals {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) f (\[-0-9.\]+):(\[-0-9.\]+)" $line -> \
           rise_early rise_late fall_early fall_late]} {
      return [list rise [list $rise_early $rise_late] fall [list $fall_early $fall_late]]
    }
  }
  return {}
}

# largest outside delay of a pin for setup: late data against the copy's mean clock
# Input: from the copy's mean register clock to the data at its pin. Output: from the data at the pin to the next
# edge at the copy's mean register clock, less the setup uncertainty.
proc setup_outside {pin corner clock means} {
  global periods uncertainty
  lassign $means mean_early mean_late
  set outside ""
  foreach {edge times} [data_arrivals $pin $corner $clock] {
    set time [lindex $times 1]
    if {![string is double -strict $time]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set value [expr {$time - $mean_late}]
    } else {
      set slack [worst_end_slack [find_timing_paths -${edge}_through $pin -path_delay max -scenes $corner \
        -group_path_count 1]]
      if {$slack eq ""} {
        continue
      }
      set required [expr {$time + [sta::time_sta_ui $slack]}]
      set value [expr {[dict get $periods $clock] - $uncertainty + $mean_early - $required}]
    }
    if {$outside eq "" || $value > $outside} {
      set outside $value
    }
  }
  return $outside
}

# smallest outside delay of a pin for hold: early data against the copy's mean clock
# Input: from the copy's mean early register clock to the earliest data at its pin. Output: from the time before
# which the data must not reach the pin to the same edge at the copy's mean late register clock, with the hold
# uncertainty; it is what an output delay -min must stay under.
proc hold_outside {pin corner clock means} {
  global hold_uncertainty
  lassign $means mean_early mean_late
  set outside ""
  foreach {edge times} [data_arrivals $pin $corner $clock] {
    set time [lindex $times 0]
    if {![string is double -strict $time]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set value [expr {$time - $mean_early}]
    } else {
      set slack [worst_end_slack [find_timing_paths -${edge}_through $pin -path_delay min -scenes $corner \
        -group_path_count 1]]
      if {$slack eq ""} {
        continue
      }
      set required [expr {$time - [sta::time_sta_ui $slack]}]
      set value [expr {$mean_late + $hold_uncertainty - $required}]
    }
    if {$outside eq "" || $value < $outside} {
      set outside $value
    }
  }
  return $outside
}
