# Clock tree and timing repair

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common/reports.tcl
source [file dirname [info script]]/../scripts/stage_clock_report.tcl

read_both_corners
read_db $stage_dir/9_repair.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Price clock wires on the layer that carries the tree. The platform's clock
# value is about 2.7 times the resistance of M5.
set_wire_rc -clock -layer $clock_wire_layer

# buffer every switching port
# buffer_ports leaves out the scan enable, which case analysis holds, so it
# gets its buffer by hand.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered

# repair the scan enable's slew with its case analysis lifted, since a constant net is not repaired
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# take the macro clock pins off their bank gates
# The tree builder would give the macros a tree of their own, unbalanced
# against the registers. They go back behind their gates once the register
# trees stand.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set iterm [$inst findITerm clk]
    dict lappend macro_clocks [[$iterm getNet] getName] $iterm
    $iterm disconnect
  }
}

# build the register trees of clk and reg_clk
build_clock_tree_within_skew $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers

# move each bank gate to the middle of its macro clock pins and reconnect them
set gate_nets {}
dict for {net_name iterms} $macro_clocks {
  set net [$block findNet $net_name]
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm connect $net
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  $gate setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $gate setPlacementStatus PLACED
  lappend gate_nets $net_name
  puts "bank gate [$gate getName] moved to the middle of [llength $iterms] macro clock pins"
}

# build the small trees behind the bank gates
clock_tree_synthesis -clk_nets $gate_nets -root_buf $cts_root_buffer -buf_list $cts_buffers
detailed_placement

# time with the tree, so the port budgets count from the register mean
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# feed each bank gate from the tree level that clocks its macros just ahead of the register mean
lassign [clock_sinks clk] registers macros
set register_mean [lindex [arrival_spread $registers ss clk] 1]
set aim [expr {$register_mean - $macro_clock_lead}]
foreach net_name $gate_nets {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set gate_clock [$gate findITerm CLK]
  set gate_macros {}
  foreach iterm [dict get $macro_clocks $net_name] {
    lappend gate_macros [get_pins [[$iterm getInst] getName]/clk]
  }

  # list the buffered tree nets from the gate's leaf up to the root buffer
  # The port net itself is left out: a load there slows the whole tree.
  set levels {}
  set level_net [$gate_clock getNet]
  while {1} {
    set driver ""
    foreach iterm [$level_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend levels $level_net
    set level_net [[$driver findITerm A] getNet]
  }

  # try each level and keep the nearest to the aim
  set best ""
  foreach level_net $levels {
    $gate_clock disconnect
    $gate_clock connect $level_net
    estimate_parasitics -placement
    set macro_mean [lindex [arrival_spread $gate_macros ss clk] 1]
    set gap [expr {abs($macro_mean - $aim)}]
    puts [format "bank gate %s on %s: macros at %.1f ps, aim %.1f ps" [$gate getName] [$level_net getName] $macro_mean $aim]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $level_net]
    }
  }
  $gate_clock disconnect
  $gate_clock connect [lindex $best 1]
  puts "bank gate [$gate getName] fed from [[lindex $best 1] getName]"
}
estimate_parasitics -placement

# show one macro's clock path and the arrivals
report_checks -scenes ss -to [get_pins u_ram_b0_w0.u_macro/ce_in] -format full_clock_expanded
puts "clock arrivals after the tree"
report_stage_clocks {ss ff}

# repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# report both corners
estimate_parasitics -placement
report_corner_timing {max min}
report_design_area
puts "clock arrivals after repair"
report_stage_clocks {ss ff}

write_db $stage_dir/10_cts.odb
write_def $stage_dir/10_cts.def
