# Budget changes for the routed top, from flat timing

set script_dir [file dirname [info script]]
source $script_dir/flat_design.tcl
source $script_dir/outside.tcl

set slow ss
set fast ff
read_flat_design func
read_partition_budgets $::env(STAGE_SDC)

# pads and margin as the top's settings give them
set pad_fast $::env(BUDGET_PAD_FF)
set pad_slow $::env(BUDGET_PAD_SS)
set margin $::env(BUDGET_MARGIN)

# buffers of the top on the worst slow path through a pin
proc top_buffers_on_path {pin corner} {
  set names {}
  foreach end [find_timing_paths -through $pin -path_delay max -scenes $corner -group_path_count 1] {
    foreach point [[$end path] pins] {
      if {[get_property $point direction] ne "output" || [sta::is_clock $point]} {
        continue
      }
      set cell [$point instance]
      set name [get_full_name $cell]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell eq "" || [string first / $name] >= 0} {
        continue
      }
      if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_} [get_property $lib_cell name]]} {
        lappend names $name
      }
    }
  }
  return $names
}

# the top's buffer that drives a partition input, or that a partition output drives, if any
proc top_neighbour {pin} {
  set side [expr {[get_property $pin direction] eq "input" ? "output" : "input"}]
  foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == $side"] {
    set cell [$other instance]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell ne "" && [string first / [get_full_name $cell]] < 0
        && [regexp {^BUFx(3|4|4f|5|6f)_ASAP7_75t_} [get_property $lib_cell name]]} {
      return [get_full_name $cell]
    }
  }
  return ""
}

# Delay cells that may take the place of the top's buffer in front of a partition input, for a pin that is
# short at the fast corner where a pad would cost more at the slow corner than the -max leaves. A delay
# cell's delay grows less from the fast to the slow corner than a pad's, whose added wire and load slow its
# neighbours too, and the low-threshold ones grow least.
set delay_cells {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL}

# Buffers that may take the place of the top's buffer beside a partition pin whose -max is short: the
# low-threshold ones slow down least from the fast to the slow corner.
set fast_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# the top's buffer that drives a partition input and nothing else, if any
proc top_only_driver {pin} {
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    return ""
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [$driver instance]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell ne "" && [string first / [get_full_name $cell]] < 0
        && [regexp {^(BUFx(2|3|4|4f|5|6f)|HB[1-4]xp67)_ASAP7_75t_} [get_property $lib_cell name]]} {
      return [get_full_name $cell]
    }
  }
  return ""
}

# the top's buffer next to a partition pin that serves that pin alone: the one that drives an input, or the
# only load of an output
proc top_only_cell {pin} {
  if {[get_property $pin direction] eq "input"} {
    return [top_only_driver $pin]
  }
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    return ""
  }
  set cell [[lindex $loads 0] instance]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell ne "" && [string first / [get_full_name $cell]] < 0
      && [regexp {^(BUFx(2|3|4|4f|5|6f)|HB[1-4]xp67)_ASAP7_75t_} [get_property $lib_cell name]]} {
    return [get_full_name $cell]
  }
  return ""
}

# the smaller of a pin's setup and hold margin as the cells stand
proc cell_score {pin group clock mean_slow mean_fast} {
  global budgets min_budgets slow fast hold_only_groups
  set hold_margin 1e9
  set smallest [hold_outside $pin $fast $clock $mean_fast]
  if {$smallest ne ""} {
    set hold_margin [expr {$smallest - [dict get $min_budgets $group]}]
  }
  set setup_margin 1e9
  if {$group ni $hold_only_groups} {
    set largest [setup_outside $pin $slow $clock $mean_slow]
    if {$largest ne ""} {
      set setup_margin [expr {[dict get $budgets $group] - $largest}]
    }
  }
  return [expr {min($hold_margin, $setup_margin)}]
}

# Try each candidate cell in place of the top's cell in this session, with the routed wires as they are,
# and take the one whose smaller margin is the largest, as long as it beats the present cell; the cell is
# put back before returning.
proc best_delay_cell {pin driver group clock mean_slow mean_fast {candidates ""}} {
  global delay_cells budgets min_budgets margin slow fast hold_only_groups
  if {$candidates eq ""} {
    set candidates $delay_cells
  }
  set cell [get_cells $driver]
  set original [get_lib_cells -of_objects $cell]
  set best ""
  set best_score [cell_score $pin $group $clock $mean_slow $mean_fast]
  foreach name $candidates {
    set lib_cell [get_lib_cells -quiet */$name]
    if {$lib_cell eq ""} {
      error "budget eco: no delay cell $name in the libraries"
    }
    replace_cell $cell $lib_cell
    # the cell whose smaller margin is the largest, if it is larger than the present cell's by a tenth of a
    # picosecond or more
    set score [cell_score $pin $group $clock $mean_slow $mean_fast]
    if {$score > $best_score + 0.1} {
      set best $name
      set best_score $score
    }
  }
  replace_cell $cell $original
  return $best
}

set levels [dict create]
foreach clock {clk reg_clk} {
  dict for {level pins} [registers_by_level $clock] {
    dict set levels $clock $level $pins
  }
}

# list a change for every pin whose outside delay misses its budget, sized to leave the margin
set changes {}
set upsized [dict create]
foreach copy [partition_copies] {
  set chains [llength [get_pins $copy/scan_in*]]
  set means [dict create]
  foreach clock {clk reg_clk} {
    foreach corner [list $slow $fast] {
      dict set means $clock $corner [register_means [dict get $levels $clock $copy] $corner $clock]
    }
  }
  foreach pin [get_pins $copy/*] {
    set group [budget_group $pin $chains]
    if {$group eq ""} {
      continue
    }
    set clock [group_clock $group]
    set name [get_full_name $pin]
    set largest ""
    if {$group ni $hold_only_groups} {
      set largest [setup_outside $pin $slow $clock [dict get $means $clock $slow]]
    }
    set smallest [hold_outside $pin $fast $clock [dict get $means $clock $fast]]
    set direction [get_property $pin direction]

    # too slow, or within the margin of the -max: try the cells of the window in place of the top's buffer
    # that serves the pin alone, then upsize the top's buffers on the worst path
    if {$largest ne "" && $largest > [dict get $budgets $group] - $margin} {
      if {[set driver [top_only_cell $pin]] ne "" && ![dict exists $upsized $driver]
          && [set cell [best_delay_cell $pin $driver $group $clock [dict get $means $clock $slow] \
              [dict get $means $clock $fast] [concat $fast_buffers $delay_cells]]] ne ""} {
        dict set upsized $driver 1
        lappend changes [list swap $driver $cell]
        puts [format "budget eco: %s %s %.1f ps of %s -max, %s becomes %s" $name $group $largest \
          [dict get $budgets $group] $driver $cell]
        continue
      }
      foreach buffer [top_buffers_on_path $pin $slow] {
        if {![dict exists $upsized $buffer]} {
          dict set upsized $buffer 1
          lappend changes [list upsize $buffer]
        }
      }
      puts [format "budget eco: %s %s %.1f ps of %s -max" $name $group $largest [dict get $budgets $group]]
      continue
    }

    # too fast: pad where the -max leaves room, or weaken the input's driver
    if {$smallest eq ""} {
      continue
    }
    if {$smallest >= [dict get $min_budgets $group] + $margin} {
      continue
    }
    set short [expr {[dict get $min_budgets $group] + $margin - $smallest}]
    set pads [expr {int(ceil($short / $pad_fast))}]
    set room 1e9
    if {$largest ne ""} {
      set room [expr {[dict get $budgets $group] - $margin - $largest}]
    }
    if {$pads * $pad_slow > $room && $pads > 1 && ($pads - 1) * $pad_fast >= $short - $margin} {
      incr pads -1
    }
    if {$pads * $pad_slow <= $room} {
      lappend changes [list pad_$direction $name $pads]
      puts [format "budget eco: %s %s %.1f ps short of %s -min, %d pads" $name $group $short \
        [dict get $min_budgets $group] $pads]
    } elseif {$room >= $pad_slow / 4 && [set neighbour [top_neighbour $pin]] ne "" && ![dict exists $upsized $neighbour]} {
      dict set upsized $neighbour 1
      lappend changes [list weaken $neighbour]
      puts [format "budget eco: %s %s %.1f ps short, %.1f ps of room, %s weakened" $name $group $short \
        $room $neighbour]
    } elseif {[set driver [top_only_cell $pin]] ne "" && ![dict exists $upsized $driver]
              && [set cell [best_delay_cell $pin $driver $group $clock [dict get $means $clock $slow] \
                  [dict get $means $clock $fast]]] ne ""} {
      dict set upsized $driver 1
      lappend changes [list swap $driver $cell]
      puts [format "budget eco: %s %s %.1f ps short, %.1f ps of room, %s becomes %s" $name $group $short \
        $room $driver $cell]
    } else {
      puts [format "budget eco: %s %s %.1f ps short, %.1f ps of room, no change fits" $name $group $short $room]
    }
  }
}

# pad the top registers whose input-port hold at the fast corner is under the flow's hold margin
# The lists come from sessions under the fast corner's own reference and under the flat pick, which this
# session, held at the slow corner's registers, cannot give. Setup is checked here, at the slow corner.
set port_ends [dict create]
foreach list_file $::env(PORT_HOLD) {
  set file [open $list_file]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      lassign $line name slack
      if {![dict exists $port_ends $name] || $slack < [dict get $port_ends $name]} {
        dict set port_ends $name $slack
      }
    }
  }
  close $file
}
dict for {name slack} $port_ends {
  set pads [expr {int(ceil(($::env(PORT_HOLD_MARGIN) - $slack) / $pad_fast))}]
  set setup ""
  foreach path [find_timing_paths -to [get_pins $name] -path_delay max -scenes $slow -group_path_count 1] {
    set setup [sta::time_sta_ui [$path slack]]
  }
  if {$setup eq "" || $setup >= $pads * $pad_slow + $margin} {
    lappend changes [list pad_input $name $pads]
    puts [format "budget eco: %s port hold %.1f ps at FF, %d pads" $name $slack $pads]
  } else {
    puts [format "budget eco: %s port hold %.1f ps at FF, setup %.1f ps leaves no room for %d pads" \
      $name $slack $setup $pads]
  }
}

# write the changes
set file [open $::env(BUDGET_ECO) w]
foreach change $changes {
  puts $file $change
}
close $file
puts "budget eco: [llength $changes] changes written to $::env(BUDGET_ECO)"
