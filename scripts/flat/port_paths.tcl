# Port paths of the partition copies in the flat design

source [file dirname [info script]]/../clock/arrivals.tcl

# worst slack of a list of path ends, in seconds, or "" where there is none
proc worst_end_slack {ends} {
  set worst ""
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return [format "%9s" -]
  }
  return [format "%9.1f" [sta::time_sta_ui $slack]]
}

# port group of a partition pin, as its budgets are set
proc port_group {name} {
  foreach prefix {addr_ op_ fwd_in_ fwd_out_} {
    if {[string match ${prefix}* $name]} {
      return [string trimright $prefix _]
    }
  }
  if {[regexp {^(reg_req|reg_addr|reg_data|reg_rst_n)} $name]} {
    return reg_in
  }
  if {$name eq "reg_ack"} {
    return reg_out
  }
  if {$name eq "rst_n"} {
    return rst_n
  }
  if {[regexp {^scan_(in|out)\[} $name -> direction]} {
    return scan_$direction
  }
  return ""
}

# boundary pins of a copy that carry a budget, by direction
proc copy_port_pins {copy direction} {
  set pins {}
  foreach pin [get_pins $copy/*] {
    if {[get_property $pin direction] ne $direction} {
      continue
    }
    if {[port_group [get_property $pin lib_pin_name]] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# worst slack of the paths through a copy's input or output pins
proc copy_port_slack {copy direction delay corners} {
  set pins [copy_port_pins $copy $direction]
  return [worst_end_slack [find_timing_paths -through $pins -path_delay $delay -scenes $corners \
    -group_path_count 1]]
}

# print each copy's worst setup and hold slack into and out of it
proc report_copy_port_slack {corners} {
  puts "partition copy port-path slack (ps), worst of [join $corners {, }]"
  puts [format "%-10s %9s %9s %9s %9s" copy "setup in" "setup out" "hold in" "hold out"]
  foreach copy [partition_copies] {
    set line [format "%-10s" $copy]
    foreach delay {max min} {
      foreach direction {input output} {
        append line " " [slack_text [copy_port_slack $copy $direction $delay $corners]]
      }
    }
    puts $line
  }
}
