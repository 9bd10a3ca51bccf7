# Scan chains by location

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl

read_db $stage_dir/7_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# trace a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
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

# sort the scan flops by clock
set flops [dict create clk {} reg_clk {}]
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

# size the chains: the clk flops in equal chains, the reg_clk flops in the last port's chain
set chain_ports 0
while {[$block findBTerm "scan_in\[$chain_ports\]"] ne "NULL"} {
  incr chain_ports
}
set clk_count [llength [dict get $flops clk]]
set reg_count [llength [dict get $flops reg_clk]]
set clk_chains [expr {($clk_count + $chain_max_length - 1) / $chain_max_length}]
puts "scan flops: $clk_count on clk in $clk_chains chains, $reg_count on reg_clk in 1 chain, $chain_ports port pairs"
if {$clk_chains + 1 > $chain_ports || $reg_count > $chain_max_length} {
  error "the flops need [expr {$clk_chains + 1}] chains of at most $chain_max_length, and there are $chain_ports ports"
}

# centre of a cell in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# cut the clk flops into compact groups along a serpentine of 5 um bands
set band 5.0
set keyed {}
foreach inst [dict get $flops clk] {
  lassign [centre $inst] x y
  set row [expr {int($y / $band)}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set serpentine {}
foreach item [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$order == 0} {
      set order [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
    }
    return $order
  }}} $keyed] {
  lappend serpentine [lindex $item 2]
}
set groups {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $clk_count / $clk_chains}]
  set last [expr {($chain + 1) * $clk_count / $clk_chains - 1}]
  lappend groups [list $chain clk [lrange $serpentine $first $last]]
}
lappend groups [list [expr {$chain_ports - 1}] reg_clk [dict get $flops reg_clk]]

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

# location of a port pin in microns
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# wire each chain: scan_in to the first SI, QN to the next SI, the last QN through a buffer to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $stage_dir/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"
foreach group $groups {
  lassign $group chain clock insts
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set order [nearest_order $insts [port_location $scan_in]]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # drop the tie on scan_out and drive it from the last flop
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    drop_unloaded $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $order]"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
  puts [format "chain %2d: %-7s %3d flops" $chain $clock [llength $order]]
}
close $chain_file
global_connect

write_db $stage_dir/8_scan_stitch.odb
write_def $stage_dir/8_scan_stitch.def
