# Clock arrivals at registers and partition pins

# early and late arrival of a clock's rising edge at a pin, or "" where it has none
proc clock_arrival_range {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list $early $late]
}

# arrival of a clock's rising edge at a pin, midway between early and late, or "" where it has none
proc clock_arrival {pin corner clock} {
  set range [clock_arrival_range $pin $corner $clock]
  if {$range eq ""} {
    return ""
  }
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

# min, mean and max arrival over pins, and their count
proc arrival_spread {pins corner clock} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

# clock pins of a clock's registers, apart from clock gates and blocks, and of its blocks
proc clock_sinks {clock} {
  set registers {}
  set blocks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master getType] eq "BLOCK"} {
      lappend blocks $pin
    } elseif {![get_property $inst is_clock_gate]} {
      lappend registers $pin
    }
  }
  return [list $registers $blocks]
}

# print one line per clock, corner and kind of sink
proc report_top_clocks {corners} {
  puts [format "%-8s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    lassign [clock_sinks $clock] registers blocks
    foreach corner $corners {
      foreach kind {registers blocks} {
        set spread [arrival_spread [set $kind] $corner $clock]
        if {![llength $spread]} {
          continue
        }
        lassign $spread low mean high count
        puts [format "%-8s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind $count $low $mean $high \
          [expr {$high - $low}]]
      }
    }
  }
}

# clock pins of a clock's registers in a flat design, by level: top, or the partition copy that holds them
# Macros and clock gates are left out, since neither is a register of a tree.
proc registers_by_level {clock} {
  set levels [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_clock_gate] || [get_property [get_lib_cells -of_objects $inst] is_macro]} {
      continue
    }
    set name [get_full_name $inst]
    if {[regexp {^(u_stage[0-7])/} $name -> copy]} {
      dict lappend levels $copy $pin
    } else {
      dict lappend levels top $pin
    }
  }
  return $levels
}
