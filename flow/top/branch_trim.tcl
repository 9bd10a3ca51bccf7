# Set the delay of the partitions' clk branch on the routed layout
#
# The top's clk registers and the copies' registers part at the trunk's centre buffer (plan, Clocking). The
# copies' mean register clock is to lie on the top's mean at both corners. The tree step's estimates of the
# routed trunk are 35 to 45 ps short at SS and those of the branch about 20, and the routed trunk moves with
# every layout, so the offset is measured here, on extracted wires, and the branch's root chain takes the
# stage count and the threshold flavours that bring both offsets nearest to zero. An added or removed stage
# is a buffer in the middle of the chain, whose nets beside the centre are about 1 um long, so a middle
# stage measured in place models it; the result is measured again after the changed nets are routed.
#
# Needs kit.tcl, settings.tcl, budgets.tcl and scripts/clock/arrivals.tcl, a routed and extracted design,
# and the top's constraints read with the tree built.

# the branch's root buffers in chain order, from the one fed by the trunk's centre buffer
proc branch_root_chain {} {
  global branch_root_name
  set block [ord::get_db_block]
  set inst [$block findInst $branch_root_name]
  if {$inst eq "NULL"} {
    error "branch trim: no root buffer $branch_root_name"
  }
  set chain [list $inst]
  while 1 {
    set next ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [string match ${branch_root_name}* $name]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set inst $next
  }
}

# the flavour tag of a cell's master (R, L or SL)
proc cell_flavour {inst} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    error "branch trim: [$inst getName] has no flavour in [[$inst getMaster] getName]"
  }
  return $flavour
}

proc flavoured {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$flavour
}

# copies' mean register clock less the top's mean, at each corner, in ps
proc branch_offsets {registers blocks latencies} {
  set offsets [dict create]
  foreach corner {ss ff} {
    set top [lindex [arrival_spread $registers $corner clk] 1]
    set pins [lindex [arrival_spread $blocks $corner clk] 1]
    if {$top eq "" || $pins eq ""} {
      error "branch trim: no clk arrivals at $corner"
    }
    lassign [dict get $latencies $corner clk] early late
    dict set offsets $corner [expr {$pins + ($early + $late) / 2.0 - $top}]
  }
  return $offsets
}

# arrival of the clock's rising edge at a pin, midway between early and late, at each corner
proc pin_arrivals {pin} {
  set times {}
  foreach corner {ss ff} {
    set time [clock_arrival [get_pins $pin] $corner clk]
    if {$time eq ""} {
      error "branch trim: no clk arrival at $pin"
    }
    lappend times $time
  }
  return $times
}

# measure in place what each flavour of the first, a middle and the last root buffer adds to the copies'
# mean, and what a middle stage takes in each flavour
# Returns a dict: first, middle and last map a flavour to {ss ff} shifts; stage maps a flavour to the
# middle stage's {ss ff} delay, from its input pin to the next stage's input pin.
proc branch_model {chain registers blocks latencies flavours} {
  set base [branch_offsets $registers $blocks $latencies]
  set model [dict create]
  set positions [list first [lindex $chain 0] last [lindex $chain end]]
  if {[llength $chain] >= 3} {
    lappend positions middle [lindex $chain 1]
  }
  foreach {position inst} $positions {
    set original [[$inst getMaster] getName]
    foreach flavour $flavours {
      swap_master [$inst getName] [flavoured $original $flavour]
      set offsets [branch_offsets $registers $blocks $latencies]
      dict set model $position $flavour [list [expr {[dict get $offsets ss] - [dict get $base ss]}] \
        [expr {[dict get $offsets ff] - [dict get $base ff]}]]
      if {$position eq "middle"} {
        set next [lindex $chain 2]
        lassign [pin_arrivals [$inst getName]/A] in_ss in_ff
        lassign [pin_arrivals [$next getName]/A] out_ss out_ff
        dict set model stage $flavour [list [expr {$out_ss - $in_ss}] [expr {$out_ff - $in_ff}]]
      }
    }
    swap_master [$inst getName] $original
  }
  return $model
}

# every chain of a stage count within the bounds, with a flavour for the first and last stage and a count of
# each flavour among the middle ones, and its predicted offsets; the chain as built is the reference
proc branch_candidates {model base built_count stage_bounds flavours} {
  lassign $stage_bounds least most
  set candidates {}
  for {set count $least} {$count <= $most} {incr count} {
    set middles [expr {$count - 2}]
    foreach first $flavours {
      foreach last $flavours {
        foreach mix [flavour_mixes $flavours $middles] {
          set shift_ss [expr {[lindex [dict get $model first $first] 0] + [lindex [dict get $model last $last] 0]}]
          set shift_ff [expr {[lindex [dict get $model first $first] 1] + [lindex [dict get $model last $last] 1]}]
          # the middle stages as built are all of the built flavour; each stage of the mix adds its delay
          foreach flavour $mix {
            set shift_ss [expr {$shift_ss + [lindex [dict get $model stage $flavour] 0]}]
            set shift_ff [expr {$shift_ff + [lindex [dict get $model stage $flavour] 1]}]
          }
          set built [dict get $model stage built]
          set shift_ss [expr {$shift_ss - ($built_count - 2) * [lindex $built 0]}]
          set shift_ff [expr {$shift_ff - ($built_count - 2) * [lindex $built 1]}]
          set ss [expr {[dict get $base ss] + $shift_ss}]
          set ff [expr {[dict get $base ff] + $shift_ff}]
          set worst [expr {max(abs($ss), abs($ff))}]
          set changes [expr {abs($count - $built_count)}]
          foreach flavour [concat [list $first $last] $mix] {
            if {$flavour ne [dict get $model built_flavour]} {
              incr changes
            }
          }
          lappend candidates [list $worst $changes $count $first $mix $last $ss $ff]
        }
      }
    }
  }
  # the least worst offset, and among those within the tolerance of it the one with the fewest changes
  set candidates [lsort -real -index 0 [lsort -integer -index 1 $candidates]]
  set bound [expr {[lindex $candidates 0 0] + $::branch_trim_tolerance}]
  set near {}
  set rest {}
  foreach candidate $candidates {
    if {[lindex $candidate 0] <= $bound} {
      lappend near $candidate
    } else {
      lappend rest $candidate
    }
  }
  return [concat [lsort -integer -index 1 $near] $rest]
}

# the multisets of a count of flavours, each as a sorted list
proc flavour_mixes {flavours count} {
  if {$count <= 0} {
    return [list {}]
  }
  set mixes {}
  foreach mix [flavour_mixes $flavours [expr {$count - 1}]] {
    foreach flavour $flavours {
      lappend mixes [lsort [concat $mix [list $flavour]]]
    }
  }
  return [lsort -unique $mixes]
}

# keep a branch cell as the tree step keeps its trunk: in place, on the trunk layers, at the trunk rule
proc keep_branch_cell {inst} {
  global trunk_layers
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
  set net [[$inst findITerm Y] getNet]
  set_dont_touch [$net getName]
  assign_ndr -ndr clock_trunk -net [$net getName]
  keep_net_on_layers $trunk_layers [$net getName]
}

# connect an input pin to a net, where the flow holds the cell or the nets untouched
proc connect_held {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
}

# give the chain a stage count and flavours; returns the nets whose pins changed
proc apply_branch_chain {chain count first mix last} {
  global branch_root_name channel_offset
  set block [ord::get_db_block]
  set db [ord::get_db]
  set touched {}
  # remove middle stages from the end of the chain's middle part
  while {[llength $chain] > $count} {
    set inst [lindex $chain end-1]
    set before [lindex $chain end-2]
    set after [lindex $chain end]
    set dead [[$inst findITerm Y] getNet]
    lappend touched [[[$before findITerm Y] getNet] getName]
    connect_held [$after findITerm A] [[$before findITerm Y] getNet]
    $inst setDoNotTouch 0
    $dead setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $dead
    set chain [lreplace $chain end-1 end-1]
  }
  # add middle stages in front of the last, each a channel offset beyond the chain's last place
  set index 2
  while {[llength $chain] < $count} {
    while {[$block findInst ${branch_root_name}$index] ne "NULL"} {
      incr index
    }
    set before [lindex $chain end-1]
    set after [lindex $chain end]
    set master [[$after getMaster] getName]
    set inst [odb::dbInst_create $block [$db findMaster $master] ${branch_root_name}$index]
    lassign [$after getLocation] x y
    $inst setLocation $x [expr {$y + round($channel_offset * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${branch_root_name}${index}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend touched [[[$before findITerm Y] getNet] getName] [$net getName]
    connect_held [$inst findITerm A] [[$before findITerm Y] getNet]
    connect_held [$after findITerm A] $net
    set chain [linsert $chain end-1 $inst]
  }
  # flavours: first, the middle ones in chain order, last
  set wanted [concat [list $first] $mix [list $last]]
  foreach inst $chain flavour $wanted {
    set master [[$inst getMaster] getName]
    if {[cell_flavour $inst] ne $flavour} {
      swap_master [$inst getName] [flavoured $master $flavour]
    }
  }
  return [list $chain [lsort -unique $touched]]
}

# print the chain and the offsets
proc report_branch {label chain offsets} {
  set cells [lmap inst $chain {format "%s %s" [$inst getName] [cell_flavour $inst]}]
  puts [format "branch trim: %s: %d stages (%s), offset %+.1f ps at SS, %+.1f ps at FF" $label [llength $chain] \
    [join $cells ", "] [dict get $offsets ss] [dict get $offsets ff]]
}

# measure, choose and apply the branch's chain on a routed design, and route the changed nets
# Returns the chain's offsets after routing.
proc trim_partition_branch {} {
  global branch_trim_stages branch_trim_flavours route_bottom_layer route_top_layer
  set latencies [dict create \
    ss [read_partition_latency [file rootname $::env(STAGE_LIB)].latency] \
    ff [read_partition_latency [file rootname $::env(STAGE_FAST_LIB)].latency]]
  lassign [clock_sinks clk] registers blocks
  set chain [branch_root_chain]
  set base [branch_offsets $registers $blocks $latencies]
  report_branch "as built" $chain $base
  if {[llength $chain] < 3} {
    error "branch trim: the chain needs a middle stage to be measured, it has [llength $chain]"
  }
  set built_flavour [cell_flavour [lindex $chain 1]]
  set model [branch_model $chain $registers $blocks $latencies $branch_trim_flavours]
  dict set model built_flavour $built_flavour
  dict set model stage built [dict get $model stage $built_flavour]
  foreach position {first middle last stage} {
    foreach flavour $branch_trim_flavours {
      lassign [dict get $model $position $flavour] ss ff
      puts [format "branch trim: model %-6s %-2s %+6.1f ps at SS, %+6.1f ps at FF" $position $flavour $ss $ff]
    }
  }
  set candidates [branch_candidates $model $base [llength $chain] $branch_trim_stages $branch_trim_flavours]
  foreach candidate [lrange $candidates 0 4] {
    lassign $candidate worst changes count first mix last ss ff
    puts [format "branch trim: candidate %d stages, %s | %s | %s: predicted %+.1f / %+.1f ps, %d changes" \
      $count $first [join $mix " "] $last $ss $ff $changes]
  }
  lassign [lindex $candidates 0] worst changes count first mix last ss ff
  if {$changes == 0} {
    puts "branch trim: the chain as built is the best"
    return $base
  }

  # apply, legalize, and route the nets whose pins changed or moved
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  lassign [apply_branch_chain $chain $count $first $mix $last] chain touched
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched [$net getName]
        }
      }
    }
  }
  foreach inst $chain {
    keep_branch_cell $inst
  }
  set touched [lsort -unique $touched]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "branch trim: [llength $touched] nets to route again: [join $touched {, }]"
  global_route -end_incremental
  detailed_route -output_drc $::env(TOP_DIR)/12_trim_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  extract_for_timing
  set after [branch_offsets $registers $blocks $latencies]
  report_branch "routed" $chain $after
  puts [format "branch trim: predicted %+.1f / %+.1f ps, routed %+.1f / %+.1f ps" $ss $ff \
    [dict get $after ss] [dict get $after ff]]
  return $after
}
