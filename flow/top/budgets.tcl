# Partition port budgets at the top

source [file dirname [info script]]/../../scripts/flat/outside.tcl

# read the mean latency from a partition's clock pins to its registers at one corner
proc read_partition_latency {file} {
  set handle [open $file]
  set latency [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3} {
      dict set latency [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $handle
  foreach clock {clk reg_clk} {
    if {![dict exists $latency $clock]} {
      error "no $clock latency in $file"
    }
  }
  return $latency
}

# mean register clock of a copy: its clock pin's arrival and the latency inside
proc copy_clock_means {copy clock corner latency} {
  set range [clock_arrival_range [get_pins $copy/$clock] $corner $clock]
  if {$range eq ""} {
    error "no $clock arrival at $copy/$clock"
  }
  lassign $range early late
  lassign [dict get $latency $clock] inner_early inner_late
  return [list [expr {$early + $inner_early}] [expr {$late + $inner_late}]]
}

# give a cell another master, the port buffers that the flow holds untouched included
proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch $held
}

# weaken the top's buffer that drives a partition input, once, and say so
proc weaken_driver {pin weak} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [$driver instance]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
      continue
    }
    set master [get_property $lib_cell name]
    if {[string first / [get_full_name $cell]] < 0 && [regexp {^BUFx(3|4|4f|5|6f)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
      swap_master [get_full_name $cell] ${weak}_ASAP7_75t_$flavour
      return ", driver [get_full_name $cell] weakened from $master"
    }
  }
  return ""
}

# pad the partition pins whose outside delay at the fast corner falls short of the -min budget
# Each pad is a buffer ahead of an input pin or behind an output pin. A pin is padded only where the -max
# budget at the slow corner leaves room for the pads. Where it leaves none, the top's buffer that drives an
# input is weakened instead, which adds less delay than a pad.
proc pad_partition_budgets {slow fast latencies pad margin weak} {
  global budgets min_budgets hold_only_groups stage_pattern block
  set count 0
  set narrow {}
  foreach inst [$block getInsts] {
    set copy [$inst getName]
    if {![regexp $stage_pattern $copy]} {
      continue
    }
    set chains [llength [get_pins $copy/scan_in*]]
    set means [dict create]
    foreach clock {clk reg_clk} {
      foreach corner [list $slow $fast] {
        dict set means $clock $corner [copy_clock_means $copy $clock $corner [dict get $latencies $corner]]
      }
    }
    foreach pin [get_pins $copy/*] {
      set group [budget_group $pin $chains]
      if {$group eq ""} {
        continue
      }
      set clock [group_clock $group]
      set smallest [hold_outside $pin $fast $clock [dict get $means $clock $fast]]
      if {$smallest eq ""} {
        continue
      }
      set short [expr {[dict get $min_budgets $group] + $margin - $smallest}]
      if {$short <= 0} {
        continue
      }
      set pads [expr {int(ceil($short / [dict get $pad $fast]))}]
      set name [get_full_name $pin]
      if {$group ni $hold_only_groups} {
        set largest [setup_outside $pin $slow $clock [dict get $means $clock $slow]]
        if {$largest ne "" && $largest + $pads * [dict get $pad $slow] > [dict get $budgets $group]} {
          lappend narrow [format "%s %.1f ps short, %.1f ps of %s -max%s" $name $short $largest \
            [dict get $budgets $group] [weaken_driver $pin $weak]]
          continue
        }
      }
      for {set index 0} {$index < $pads} {incr index} {
        set buffer [string map {/ _ [ _ ] {}} $name]_budget$index
        if {[get_property $pin direction] eq "input"} {
          insert_buffer -buffer_cell [dict get $pad cell] -load_pins [list $name] -buffer_name $buffer
        } else {
          insert_buffer -buffer_cell [dict get $pad cell] -net [get_full_name [get_nets -of_objects $pin]] \
            -buffer_name $buffer
        }
        incr count
      }
      puts [format "budget pad: %s %s, %.1f ps short at %s, %d pads" $name $group $short $fast $pads]
    }
  }
  puts "budget pads: $count inserted"
  foreach line $narrow {
    puts "budget pads: window too narrow at $line"
  }
}

# upsize the top's buffers on the worst path through each partition pin whose outside delay at the slow
# corner exceeds its -max budget
proc speed_partition_budgets {slow fast latencies margin strong} {
  global budgets hold_only_groups stage_pattern block
  set count 0
  foreach inst [$block getInsts] {
    set copy [$inst getName]
    if {![regexp $stage_pattern $copy]} {
      continue
    }
    set chains [llength [get_pins $copy/scan_in*]]
    set means [dict create]
    foreach clock {clk reg_clk} {
      dict set means $clock [copy_clock_means $copy $clock $slow [dict get $latencies $slow]]
    }
    foreach pin [get_pins $copy/*] {
      set group [budget_group $pin $chains]
      if {$group eq "" || $group in $hold_only_groups} {
        continue
      }
      set clock [group_clock $group]
      set largest [setup_outside $pin $slow $clock [dict get $means $clock]]
      if {$largest eq "" || $largest + $margin <= [dict get $budgets $group]} {
        continue
      }
      set resized 0
      foreach end [find_timing_paths -through $pin -path_delay max -scenes $slow -group_path_count 1] {
        foreach point [[$end path] pins] {
          set cell [$point instance]
          if {[string first / [get_full_name $cell]] >= 0 || [get_property $point direction] ne "output"
              || [sta::is_clock $point]} {
            continue
          }
          set lib_cell [get_lib_cells -quiet -of_objects $cell]
          if {$lib_cell eq ""} {
            continue
          }
          set master [get_property $lib_cell name]
          if {[regexp {^BUFx(2|3|4|4f|5)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
            swap_master [get_full_name $cell] ${strong}_ASAP7_75t_$flavour
            incr resized
          }
        }
      }
      incr count $resized
      puts [format "budget speed: %s %s, %.1f ps of %s -max at %s, %d buffers upsized" [get_full_name $pin] $group \
        $largest [dict get $budgets $group] $slow $resized]
    }
  }
  puts "budget speed: $count buffers upsized"
}

# worst budget margin of every copy by group: setup at the slow corner (the -max budget less the largest
# outside delay) and hold at the fast corner (the smallest outside delay less the -min budget), with the
# number of margins under the target
proc report_budget_margins {label slow fast latencies target} {
  global budgets min_budgets hold_only_groups stage_pattern block
  set worst [dict create]
  foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    if {![regexp $stage_pattern $inst]} {
      continue
    }
    set chains [llength [get_pins $inst/scan_in*]]
    foreach clock {clk reg_clk} {
      foreach corner [list $slow $fast] {
        dict set means $clock $corner [copy_clock_means $inst $clock $corner [dict get $latencies $corner]]
      }
    }
    foreach pin [get_pins $inst/*] {
      set group [budget_group $pin $chains]
      if {$group eq ""} {
        continue
      }
      set clock [group_clock $group]
      set checks {}
      if {$group ni $hold_only_groups} {
        set largest [setup_outside $pin $slow $clock [dict get $means $clock $slow]]
        if {$largest ne ""} {
          lappend checks setup [expr {[dict get $budgets $group] - $largest}]
        }
      }
      set smallest [hold_outside $pin $fast $clock [dict get $means $clock $fast]]
      if {$smallest ne ""} {
        lappend checks hold [expr {$smallest - [dict get $min_budgets $group]}]
      }
      foreach {check margin} $checks {
        set key [list $inst $group $check]
        if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $margin [get_full_name $pin]]
        }
      }
    }
  }
  set short 0
  puts "budget margins ($label), target $target ps"
  dict for {key entry} $worst {
    lassign $key inst group check
    lassign $entry margin pin
    set flag ""
    if {$margin < $target} {
      set flag " SHORT"
      incr short
    }
    puts [format "budget margin: %-9s %-9s %-6s %8.1f  %s%s" $inst $group $check $margin $pin $flag]
  }
  puts "budget margins ($label): $short of [dict size $worst] under $target ps"
  return $short
}

# registers of a clock at the top, with their half of the trunk (south or north of the split) and their
# distance from the clock's mean arrival, the largest over the corners, as the constraints measure it
proc top_register_gaps {clock corners split_y} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  lassign [clock_sinks $clock] registers
  set times [dict create]
  foreach corner $corners {
    foreach pin $registers {
      set time [clock_arrival $pin $corner $clock]
      if {$time ne ""} {
        dict set times [get_full_name $pin] $corner $time
      }
    }
  }
  set gaps {}
  foreach corner $corners {
    set values [lmap {pin entry} $times {dict get $entry $corner}]
    set mean($corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  dict for {pin entry} $times {
    set gap [tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([dict get $entry $corner] - $mean($corner))}}]]
    set inst [[sta::sta_to_db_inst [[get_pins $pin] instance]] getLocation]
    set half [expr {[lindex $inst 1] / double($dbu) < $split_y ? "south" : "north"}]
    lappend gaps [list $gap $half $pin]
  }
  return [lsort -real -index 0 $gaps]
}

# the clk register nearest the mean on the other half of the trunk from the constraints' own pick
proc far_half_reference {corners split_y} {
  set pick [get_full_name [lindex [at_mean_arrival clk] 3]]
  set gaps [top_register_gaps clk $corners $split_y]
  set own [lsearch -exact -inline -index 2 $gaps $pick]
  if {$own eq ""} {
    error "the clk reference $pick is no register of the top"
  }
  foreach entry $gaps {
    if {[lindex $entry 1] ne [lindex $own 1]} {
      puts [format "clk reference: %s (%s half, %.1f ps from the mean); far half: %s (%s half, %.1f ps)" \
        $pick [lindex $own 1] [lindex $own 0] [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
      return [lindex $entry 2]
    }
  }
  error "no clk register on the other half of the trunk"
}

# read the top's constraints with the clk reference held at a given register
proc read_sdc_with_clk_reference {sdc pin folder} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set line {set core [at_mean_arrival clk]}
  if {[string first $line $text] < 0} {
    error "no clk reference line in $sdc"
  }
  # get_pins takes brackets as a pattern, so the register's name is matched with them escaped
  set pattern [string map {[ \\[ ] \\]} $pin]
  set held [string map [list $line "set core \[list -clock clk -reference_pin \[get_pins {$pattern}\]\]"] $text]
  set path $folder/clk_reference.sdc
  set file [open $path w]
  puts -nonewline $file $held
  close $file
  read_sdc $path
  set found [get_full_name [lindex [get_pins $pattern] 0]]
  if {$found ne $pin} {
    error "the held clk reference $pin matched $found"
  }
}
