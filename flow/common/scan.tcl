# Scan swap and stitch procedures

# swap each flop for its scan twin of the same drive and threshold, keeping name and nets
# SI joins the flop's own D net until the stitch, so placement sees no extra net. Synchronizer first
# stages keep their plain flop and stay out of the chains. Returns the swapped count and the kept names.
proc swap_scan_flops {block scan_enable swap_map first_stage_pattern} {
  set db [ord::get_db]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix] || ![dict exists $swap_map $cell]} {
      continue
    }
    set name [$inst getName]
    if {[regexp $first_stage_pattern $name]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster "[dict get $swap_map $cell]$suffix"]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SI] connect [dict get $nets D]
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  return [list $swapped $kept]
}

# stop on a register that is neither a scan flop, a clock gate, a block nor kept
proc require_scan_twins {block kept} {
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isSequential] && ![string match ICG* $master_name] && ![string match SDFH* $master_name]
        && [$inst getName] ni $kept && [$master getType] ne "BLOCK"} {
      puts "no scan twin: [$inst getName] ($master_name)"
      incr left
    }
  }
  if {$left} {
    error "$left registers have no scan twin"
  }
}

# trace a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# sort the scan flops of a block by the clock port that drives them
proc scan_flops_by_clock {block clocks} {
  set flops [dict create]
  foreach clock $clocks {
    dict set flops $clock {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
      error "scan flop [$inst getName] has clock root '$root'"
    }
    dict lappend flops $root $inst
  }
  return $flops
}

# centre of a cell in microns
proc centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# location of a port pin in microns
proc port_location {bterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# order cells along a serpentine of horizontal bands, south to north
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -real -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]
}

# cut an ordered list into a number of nearly equal groups
proc equal_groups {insts count} {
  set total [llength $insts]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend groups [lrange $insts $first $last]
  }
  return $groups
}

# order a group from its scan input, always to the nearest flop left
proc nearest_order {insts start} {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[centre $inst]]
  }
  lassign $start x y
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# remove a tie, buffer or inverter that drives nothing, and so on back along its input
proc drop_unloaded {inst} {
  if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      if {$driver ne ""} {
        drop_unloaded $driver
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# count the scan_in ports of a block
proc scan_port_count {block} {
  set count 0
  while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
    incr count
  }
  return $count
}

# return the net of a port, giving the port a net of its own name if it has none
proc port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# wire a chain in order: the scan input net to the first SI, each QN to the next SI
# Returns the net of the last QN.
proc wire_chain {order in_net} {
  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# drive an output port from a net through a new buffer, removing the tie that drove the port
proc drive_port {block master name net bterm} {
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    drop_unloaded $driver
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return $buffer
}

# write one chain of the chain file: its ports, clock and length, then its flops from scan_in to scan_out
proc write_chain {channel chain clock names} {
  puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $names]"
  foreach name $names {
    puts $channel "  $name"
  }
}
