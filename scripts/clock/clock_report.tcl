# Clock insertion and skew across both levels

set script_dir [file dirname [info script]]
source $script_dir/arrivals.tcl
source $script_dir/../flat/flat_design.tcl

set top_limit 595.0
set partition_limit 350.0
set skew_limit 100.0
set corners {ss ff}
set failed 0

read_flat_design func

# both clocks: the limits hold for each
set summary {}
set partition_lines {}
foreach clock {clk reg_clk} {
  # group the clock pins of the registers by level
  set levels [registers_by_level $clock]
  dict for {level pins} $levels {
    puts "$clock registers of $level: [llength $pins]"
  }
  if {[dict size $levels] != 9} {
    error "found registers at [dict size $levels] levels, expected the top and 8 copies"
  }

  # measure each corner: arrival from the top's clk port, and from each copy's clock pin
  foreach corner $corners {
    set all {}
    set top_worst 0.0
    puts "$clock, corner $corner: arrival midway between early and late, ps"
    puts [format "  %-9s %6s %8s %8s %8s %10s" level count min mean max "pin to reg"]
    dict for {level pins} $levels {
      set times {}
      foreach pin $pins {
        set time [clock_arrival $pin $corner $clock]
        if {$time eq ""} {
          error "no $clock arrival at [get_full_name $pin] in corner $corner"
        }
        lappend times $time
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set all [concat $all $times]
      set top_worst [expr {max($top_worst, $high)}]
      set inside -
      if {$level ne "top"} {
        set pin_time [clock_arrival [get_pins $level/$clock] $corner $clock]
        set inside [format %.1f [expr {$high - $pin_time}]]
        set verdict [expr {$high - $pin_time <= $partition_limit ? "met" : "MISSED"}]
        lappend partition_lines [format "  %-8s %-2s %-9s insertion %6.1f ps, limit %.0f ps: %s" $clock $corner $level \
          [expr {$high - $pin_time}] $partition_limit $verdict]
        if {$verdict ne "met"} {
          set failed 1
        }
      }
      puts [format "  %-9s %6d %8.1f %8.1f %8.1f %10s" $level [llength $times] $low $mean $high $inside]
    }
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    lappend summary [format "  %-8s %-2s top %s port to any register %6.1f ps, limit %.0f ps: %s" $clock $corner $clock $top_worst \
      $top_limit [expr {$top_worst <= $top_limit ? "met" : "MISSED"}]]
    lappend summary [format "  %-8s %-2s skew over all registers of both levels %6.1f ps, limit %.0f ps: %s" $clock $corner $skew \
      $skew_limit [expr {$skew <= $skew_limit ? "met" : "MISSED"}]]
    if {$top_worst > $top_limit || $skew > $skew_limit} {
      set failed 1
    }
  }


}

puts "clock insertion and skew of clk and reg_clk"
foreach line [concat $summary $partition_lines] {
  puts $line
}
if {$failed} {
  puts "clock report: FAIL"
} else {
  puts "clock report: PASS"
}
exit $failed
