# Delays outside each partition copy, for its port budgets

set script_dir [file dirname [info script]]
source $script_dir/flat_design.tcl

# Setup budgets come from the slow corner, hold budgets from the fast one. A session of one corner
# measures only that corner's budgets, in the mode that ADF_MODE names.
set slow ss
set fast ff
set mode func
if {[info exists ::env(ADF_MODE)] && $::env(ADF_MODE) ne ""} {
  set mode $::env(ADF_MODE)
}
read_flat_design $mode
set one_corner [expr {[llength $flat_corners] == 1}]
set measured $flat_corners
set tag [expr {$one_corner ? "_${mode}_[lindex $flat_corners 0]" : ""}]
set out_file $::env(FLAT_DIR)/outside_delays$tag.tsv

source $script_dir/outside.tcl
read_partition_budgets $::env(STAGE_SDC) $mode

set levels [dict create]
foreach clock {clk reg_clk} {
  dict for {level pins} [registers_by_level $clock] {
    dict set levels $clock $level $pins
  }
}

# measure every budgeted pin of every copy
set out [open $out_file w]
puts $out "copy\tgroup\tpin\toutside_max_ps\toutside_min_ps"
set largest_seen [dict create]
set smallest_seen [dict create]
set pin_margins {}
foreach copy [partition_copies] {
  set chains [llength [get_pins $copy/scan_in*]]
  foreach clock {clk reg_clk} {
    foreach corner $measured {
      dict set means $clock $corner [register_means [dict get $levels $clock $copy] $corner $clock]
    }
  }
  foreach pin [get_pins $copy/*] {
    set group [budget_group $pin $chains]
    if {$group eq ""} {
      continue
    }
    set clock [group_clock $group]
    set largest ""
    if {$group ni $hold_only_groups && $slow in $measured} {
      set largest [setup_outside $pin $slow $clock [dict get $means $clock $slow]]
    }
    set smallest ""
    if {$fast in $measured} {
      set smallest [hold_outside $pin $fast $clock [dict get $means $clock $fast]]
    }
    if {$largest eq "" && $smallest eq ""} {
      continue
    }
    puts $out [format "%s\t%s\t%s\t%s\t%s" $copy $group [get_full_name $pin] \
      [expr {$largest eq "" ? "-" : [format %.1f $largest]}] [expr {$smallest eq "" ? "-" : [format %.1f $smallest]}]]
    if {$one_corner} {
      if {$largest ne ""} {
        lappend pin_margins [list $copy $group [get_full_name $pin] setup [expr {[dict get $budgets $group] - $largest}]]
      }
      if {$smallest ne ""} {
        lappend pin_margins [list $copy $group [get_full_name $pin] hold [expr {$smallest - [dict get $min_budgets $group]}]]
      }
    }
    if {$largest ne "" && (![dict exists $largest_seen $group $copy] || $largest > [dict get $largest_seen $group $copy])} {
      dict set largest_seen $group $copy $largest
      dict set largest_pin $group $copy [get_full_name $pin]
    }
    if {$smallest ne "" && (![dict exists $smallest_seen $group $copy] || $smallest < [dict get $smallest_seen $group $copy])} {
      dict set smallest_seen $group $copy $smallest
      dict set smallest_pin $group $copy [get_full_name $pin]
    }
  }
}
close $out

# In a session of one corner, write each copy's worst margin by group and check for the budget gate.
# Setup: the budget less the largest delay. Hold: the smallest delay less the -min budget.
if {$one_corner} {
  set corner [lindex $flat_corners 0]
  set margins_file $::env(FLAT_DIR)/margins$tag.tsv
  set file [open $margins_file w]
  dict for {clock pin} $flat_references {
    puts $file "# reference $clock $pin"
  }
  puts $file "mode\tcorner\tcopy\tgroup\tcheck\toutside_ps\tbudget_ps\tmargin_ps\tpin"
  foreach copy [partition_copies] {
    foreach {group variable} $budget_names {
      if {$corner eq $slow && [dict exists $largest_seen $group $copy]} {
        set value [dict get $largest_seen $group $copy]
        set budget [dict get $budgets $group]
        puts $file [format "%s\t%s\t%s\t%s\tsetup\t%.1f\t%s\t%.1f\t%s" $mode $corner $copy $group $value $budget \
          [expr {$budget - $value}] [dict get $largest_pin $group $copy]]
      }
      if {$corner eq $fast && [dict exists $smallest_seen $group $copy]} {
        set value [dict get $smallest_seen $group $copy]
        set budget [dict get $min_budgets $group]
        puts $file [format "%s\t%s\t%s\t%s\thold\t%.1f\t%s\t%.1f\t%s" $mode $corner $copy $group $value $budget \
          [expr {$value - $budget}] [dict get $smallest_pin $group $copy]]
      }
    }
  }
  close $file
  set file [open $::env(FLAT_DIR)/pin_margins$tag.tsv w]
  foreach entry $pin_margins {
    lassign $entry copy group name check margin
    puts $file [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f" $mode $corner $copy $group $name $check $margin]
  }
  close $file
  report_copy_port_slack $flat_corners
  puts "wrote $out_file"
  puts "wrote $margins_file"
  puts "outside delays: done"
  exit 0
}

# new budgets: the largest delay rounded up and the smallest rounded down to 5 ps, never below 0
proc new_max {value} {
  return [expr {int(ceil($value / 5.0 - 1e-9)) * 5}]
}
proc new_min {value} {
  return [expr {max(0, int(floor($value / 5.0 + 1e-9)) * 5)}]
}
proc extreme {seen group function} {
  return [tcl::mathfunc::$function {*}[dict values [dict get $seen $group]]]
}

# print one group table by copy with its budget and the new one
proc print_table {title seen function budgets rounding} {
  global budget_names
  set copies [partition_copies]
  puts $title
  puts [format "%-8s %s %8s %8s %8s" group [join [lmap copy $copies {format %8s [string range $copy 2 end]}] ""] \
    [expr {$function eq "max" ? "largest" : "smallest"}] budget new]
  foreach {group variable} $budget_names {
    if {![dict exists $seen $group]} {
      continue
    }
    set line [format "%-8s" $group]
    foreach copy $copies {
      if {[dict exists $seen $group $copy]} {
        append line [format " %7.1f" [dict get $seen $group $copy]]
      } else {
        append line [format " %7s" -]
      }
    }
    set value [extreme $seen $group $function]
    append line [format " %8.1f %8s %8d" $value [dict get $budgets $group] [$rounding $value]]
    puts $line
  }
}
print_table "largest outside delay by port group and copy at corner $slow (ps), from the copy's mean register clock" \
  $largest_seen max $budgets new_max
print_table "smallest outside delay by port group and copy at corner $fast (ps), from the copy's mean register clock" \
  $smallest_seen min $min_budgets new_min

# print each copy's margin under both budget sets: the budget's room against the outside delay seen
# Setup: budget less the largest delay. Hold: the smallest delay less the -min budget.
puts "budget margin against the outside delay, worst group of each copy (ps)"
set short {}
puts [format "%-10s %9s %-8s %9s %-8s %9s %-8s %9s %-8s" copy "setup" first "hold" first "setup" new "hold" new]
foreach copy [partition_copies] {
  set worst [dict create]
  foreach {group variable} $budget_names {
    foreach {kind seen} [list setup $largest_seen hold $smallest_seen] {
      if {![dict exists $seen $group $copy]} {
        continue
      }
      set value [dict get $seen $group $copy]
      if {$kind eq "setup"} {
        set margins [list first [expr {[dict get $budgets $group] - $value}] \
                          new [expr {[new_max [extreme $seen $group max]] - $value}]]
      } else {
        set margins [list first [expr {$value - [dict get $min_budgets $group]}] \
                          new [expr {$value - [new_min [extreme $seen $group min]]}]]
      }
      foreach {set margin} $margins {
        if {![dict exists $worst $set $kind] || $margin < [lindex [dict get $worst $set $kind] 0]} {
          dict set worst $set $kind [list $margin $group]
        }
      }
    }
  }
  set line [format "%-10s" $copy]
  foreach set {first new} {
    foreach kind {setup hold} {
      lassign [dict get $worst $set $kind] margin group
      append line [format " %9.1f %-8s" $margin $group]
      if {$set eq "first" && $margin < 0} {
        lappend short "$copy $kind $group [format %.1f $margin]"
      }
    }
  }
  puts $line
}
report_copy_port_slack [list $slow $fast]
puts "wrote $out_file"
puts "outside delays: done"
if {[llength $short]} {
  puts "budget margins: FAIL, [llength $short] below 0 under the constraints' budgets: [join $short {; }]"
} else {
  puts "budget margins: PASS, every copy at 0 or more under the constraints' budgets"
}
exit 0
