# Trial swaps of the top's cells beside short partition pins

set script_dir [file dirname [info script]]
source $script_dir/flat_design.tcl
source $script_dir/outside.tcl

set mode $::env(ADF_MODE)
read_flat_design $mode
set corner [lindex $flat_corners 0]
if {[llength $flat_corners] != 1} {
  error "budget trials: a session holds one corner"
}
read_partition_budgets $::env(STAGE_SDC) $mode
set check [expr {$corner eq "ss" ? "setup" : "hold"}]

# Cells that share a footprint, so that a swap moves no cell and leaves no gap
set footprints {{BUFx2 HB2xp67} {BUFx3 HB3xp67} {BUFx4 HB4xp67} {BUFx4f BUFx5} {BUFx6f} {BUFx8} {BUFx10}
  {BUFx12} {BUFx12f} {BUFx16f} {BUFx24}}
proc alternatives {master} {
  global footprints
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return {}
  }
  foreach group $footprints {
    if {$base in $group} {
      set names {}
      foreach name $group {
        foreach other {R L SL} {
          if {[get_lib_cells -quiet */${name}_ASAP7_75t_$other] ne ""} {
            lappend names ${name}_ASAP7_75t_$other
          }
        }
      }
      return $names
    }
  }
  return {}
}

# Delay cells that may stand in front of a partition input: the narrowest, whose low-threshold flavours
# add the least delay at the slow corner for each picosecond at the fast one. Each trial times the
# design again, about a second, so only these three are tried.
set pad_cells {HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}

# the top's buffer beside a partition pin that serves that pin alone
proc top_neighbour_cell {pin} {
  set net [get_nets -of_objects $pin]
  if {[get_property $pin direction] eq "input"} {
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      return ""
    }
    set others [get_pins -of_objects $net -filter "direction == output"]
  } else {
    set others [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $others] != 1} {
      return ""
    }
  }
  foreach other $others {
    set cell [$other instance]
    if {[string first / [get_full_name $cell]] >= 0} {
      continue
    }
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell ne "" && [llength [alternatives [get_property $lib_cell name]]]} {
      return $cell
    }
  }
  return ""
}

# read the pins to try, and those that also try a delay cell
set file [open $::env(TRIAL_PINS)]
set names [split [string trim [read $file]] "\n"]
close $file
set pad_pins [dict create]
if {[info exists ::env(TRIAL_PADS)] && $::env(TRIAL_PADS) ne ""} {
  set file [open $::env(TRIAL_PADS)]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set pad_pins $name 1
  }
  close $file
}
puts "budget trials: [llength $names] pins, [dict size $pad_pins] of them with delay cells, mode $mode, corner $corner"

set levels [dict create]
foreach clock {clk reg_clk} {
  dict for {level pins} [registers_by_level $clock] {
    dict set levels $clock $level $pins
  }
}
set means [dict create]

# margin of a pin at this session's corner, or "" where it has none
proc pin_margin {pin group clock mean} {
  global check corner budgets min_budgets hold_only_groups
  if {$check eq "setup"} {
    if {$group in $hold_only_groups} {
      return ""
    }
    set value [setup_outside $pin $corner $clock $mean]
    return [expr {$value eq "" ? "" : [dict get $budgets $group] - $value}]
  }
  set value [hold_outside $pin $corner $clock $mean]
  return [expr {$value eq "" ? "" : $value - [dict get $min_budgets $group]}]
}

# try every cell of the neighbour's footprint and put the neighbour back
set out [open $::env(TRIAL_OUT) w]
puts $out "mode\tcorner\tcheck\tpin\tgroup\tcell\tcurrent\tmaster\tmargin_ps"
set tried 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "budget trials: $name is not a pin of the design"
  }
  set copy [lindex [split $name /] 0]
  set group [budget_group $pin [llength [get_pins $copy/scan_in*]]]
  set clock [group_clock $group]
  if {![dict exists $means $copy $clock]} {
    dict set means $copy $clock [register_means [dict get $levels $clock $copy] $corner $clock]
  }
  set cell [top_neighbour_cell $pin]
  if {$cell eq ""} {
    puts $out [join [list $mode $corner $check $name $group - - - -] "\t"]
    continue
  }
  set original [get_lib_cells -of_objects $cell]
  foreach master [alternatives [get_property $original name]] {
    replace_cell $cell [get_lib_cells */$master]
    set margin [pin_margin $pin $group $clock [dict get $means $copy $clock]]
    puts $out [join [list $mode $corner $check $name $group [get_full_name $cell] [get_property $original name] $master \
      [expr {$margin eq "" ? "-" : [format %.1f $margin]}]] "\t"]
    incr tried
  }
  replace_cell $cell $original

  # Where a swap cannot reach, try one delay cell in front of the input. The new net has no wire here,
  # as the cell will stand beside the pin.
  if {![dict exists $pad_pins $name] || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach master $pad_cells {
    set pad [make_instance budget_trial_pad [get_lib_cells */$master]]
    set pad_net [make_net budget_trial_net]
    disconnect_pin $net $pin
    connect_pin $net budget_trial_pad/A
    connect_pin budget_trial_net budget_trial_pad/Y
    connect_pin budget_trial_net $pin
    set margin [pin_margin $pin $group $clock [dict get $means $copy $clock]]
    puts $out [join [list $mode $corner $check $name $group [get_full_name $cell] [get_property $original name] pad:$master \
      [expr {$margin eq "" ? "-" : [format %.1f $margin]}]] "\t"]
    incr tried
    disconnect_pin budget_trial_net $pin
    disconnect_pin budget_trial_net budget_trial_pad/Y
    disconnect_pin $net budget_trial_pad/A
    delete_instance budget_trial_pad
    delete_net budget_trial_net
    connect_pin $net $pin
  }
}
close $out
puts "budget trials: $tried trials written to $::env(TRIAL_OUT)"
puts "budget trials: done"
exit 0
