# Port buffers, stations, register decode and reset synchronizers

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_slow_liberty

read_db $top_dir/6_scan_swap.odb
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc outline {key} {
  global block dbu
  return [expr {round([[odb::dbDoubleProperty_find $block top_$key] getValue] * $dbu)}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# buffer every switching port
# scan_en is held by case analysis, which buffer_ports skips, so it gets its buffer by hand.
buffer_ports -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port_buffer -net_name scan_en_port

# swap the port buffers of some ports for another cell
proc swap_port_buffers {pattern master_name} {
  global block port_buffer
  set master [[ord::get_db] findMaster $master_name]
  set swapped 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
        [$iterm getInst] swapMaster $master
        incr swapped
      }
    }
  }
  puts "port buffers of $pattern made $master_name: $swapped"
}

# give the chain inputs the larger port buffer
# They run from the south end up to 170 um to stage 0 and leave the least of the period.
swap_port_buffers chain_in_* $long_port_buffer

# give the outputs the faster port buffer
# The output budgets leave the top about 45 ps of the period, less the later partition clock. The input
# buffers stay slow, which keeps hold at the partition inputs.
foreach pattern {op_* chain_out_* scan_out* reg_ack} {
  swap_port_buffers $pattern $output_port_buffer
}

# split the signal pins of a combinational cell into inputs and outputs
proc signal_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } else {
      lappend inputs $iterm
    }
  }
  return [list $inputs $outputs]
}

proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [$master getType] ne "BLOCK"}]
}

# follow a net through gates to the partition pin or port at its far end
proc far_end {net direction depth} {
  if {$net eq "NULL" || $depth > 3} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    return [center [$bterm getBBox]]
  }
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] != ($direction eq "up")} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      return [center [$iterm getBBox]]
    }
    if {[combinational $inst]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    lassign [signal_pins $gate] inputs outputs
    foreach iterm [expr {$direction eq "up" ? $inputs : $outputs}] {
      set end [far_end [$iterm getNet] $direction [expr {$depth + 1}]]
      if {$end ne ""} {
        return $end
      }
    }
  }
  return {}
}

# put each station flop at the midpoint of its link
set targets [dict create]
foreach inst [$block getInsts] {
  if {![string match u_station* [$inst getName]] || [[$inst getMaster] findMTerm D] eq "NULL"} {
    continue
  }
  set upstream {}
  set downstream {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "D"} {
      set upstream [far_end [$iterm getNet] up 0]
    } elseif {$name in {Q QN}} {
      set downstream [far_end [$iterm getNet] down 0]
    }
  }
  if {$upstream eq "" || $downstream eq ""} {
    error "no link ends found for [$inst getName]"
  }
  dict set targets $inst [list [expr {([lindex $upstream 0] + [lindex $downstream 0]) / 2}] \
                               [expr {([lindex $upstream 1] + [lindex $downstream 1]) / 2}]]
}
puts "station flops: [dict size $targets]"

# put each port buffer inside the edge next to its port
set inset [expr {round($port_buffer_inset * $dbu)}]
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[[$inst getMaster] getName] ni $port_buffers} {
    continue
  }
  lassign [center [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  dict set targets $inst [list $x $y]
  incr buffers
}
puts "port buffers: $buffers"

# hold the targets while the rest is placed around them
# The placement step legalizes them only after global placement, because the legalizer would also drag
# every cell that is still unplaced in from the die's corner.
dict for {inst target} $targets {
  lassign $target x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus FIRM
}
foreach inst [dict keys $targets] {
  odb::dbIntProperty_create $inst top_held 1
}

# fence the register decode at the north end and the reset synchronizers at the spine centre
set spine_x0 [outline spine_x0]
set east_x [outline east_x]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set decode_depth [expr {round($decode_fence_depth * $dbu)}]
set reset_half [expr {round($reset_fence_size * $dbu / 2)}]
set middle_x [expr {($spine_x0 + $east_x) / 2}]
foreach {name pattern x0 y0 x1 y1} [list \
    decode_fence u_reg_decode.* $spine_x0 [expr {[$core yMax] - $decode_depth}] $east_x [$core yMax] \
    reset_fence u_reset_dist.* [expr {$middle_x - $reset_half}] [expr {$middle_y - $reset_half}] \
                               [expr {$middle_x + $reset_half}] [expr {$middle_y + $reset_half}]] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  puts "$name: $members cells"
}

write_db $top_dir/7_stations.odb
write_def $top_dir/7_stations.def
