# Code 31 ECO: patch the routed partition's logic

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl

foreach name {START_DB PATCH} {
  if {![file exists $::env($name)]} {
    error "stage eco: $name $::env($name) is missing"
  }
}
read_db $::env(START_DB)
source $::env(PATCH)
set block [ord::get_db_block]
set db [ord::get_db]

# take out the fillers, which the final step places again
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "stage eco: $fillers fillers removed"

# give a netlist name the escaped brackets that the layout's names carry
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# find a cell by its netlist name
proc find_cell {name} {
  global block
  return [$block findInst [layout_name $name]]
}

# find the database net behind a reference of the patch
# An input port is taken behind its port buffer, so that the port keeps its single load.
proc patch_net {reference} {
  global block
  lassign $reference kind name pin
  switch -- $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    reg {
      set inst [find_cell $name]
      if {$inst eq "NULL"} {
        error "stage eco: register $name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "stage eco: $name/$pin has no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "stage eco: port $name is not in the layout"
      }
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        set net [[[lindex $loads 0] findITerm Y] getNet]
      }
      return $net
    }
    default {
      error "stage eco: unknown reference $reference"
    }
  }
}

# create the cone's cells and the new flops, each new flop as its scan twin
set created [dict create]
set new_flops {}
foreach cell $eco_cells {
  lassign $cell key name master_name
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix] && [dict exists $scan_swap_map $base]} {
    set master_name "[dict get $scan_swap_map $base]$suffix"
    lappend new_flops $name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "stage eco: no cell $master_name"
  }
  if {[find_cell $name] ne "NULL"} {
    error "stage eco: $name is already in the layout"
  }
  dict set created $key [odb::dbInst_create $block $master [layout_name $name]]
}
puts "stage eco: [dict size $created] cells created, [llength $new_flops] of them scan flops"

# wire the new cells
foreach item $eco_pins {
  lassign $item key pin reference
  set iterm [[dict get $created $key] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "stage eco: $key has no pin $pin"
  }
  $iterm connect [patch_net $reference]
}

# move the targets to the new cone, keeping each old net for the sweep
set old_nets {}
foreach item $eco_targets {
  lassign $item name pin reference
  set inst [find_cell $name]
  if {$inst eq "NULL"} {
    error "stage eco: target $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
}
puts "stage eco: [llength $eco_targets] target pins moved to the new cone"

# tell whether a buffer or inverter hangs, through buffers and inverters alone, on a register
proc register_tree {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return 0
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return 0
    }
  }
  return 0
}

# sweep the gates that now drive nothing, back to registers and ports
set removed {}
set pending $old_nets
set touched [dict create]
foreach name $old_nets {
  dict set touched $name 1
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    # keep the buffers and inverters of a register's fanout tree for now, since the placement step
    # hangs new loads on them
    if {[regexp {^(BUF|INV)} [$master getName]] && [register_tree $driver]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && $input ne $net} {
        lappend pending [$input getName]
        dict set touched [$input getName] 1
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "stage eco: [llength $removed] dead cells swept"

# record the cells added and removed
set record [open $stage_dir/cells_patch.txt w]
puts $record "# added or removed, cell, master"
foreach cell $eco_cells {
  lassign $cell key name
  set inst [dict get $created $key]
  puts $record [list added [$inst getName] [[$inst getMaster] getName]]
}
foreach item $removed {
  puts $record [list removed {*}$item]
}
close $record

# record the nets that lost a pin, on which the placement step prefers to hang new loads
set lost_file [open $stage_dir/nets_lost.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $lost_file [list $name]
  }
}
close $lost_file

# record every signal net that gained or lost a pin, for the route step
foreach inst [dict values $created] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set touched_file [open $stage_dir/nets_patch.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $touched_file [list $name]
  }
}
close $touched_file
puts "stage eco: [dict size $touched] nets gained or lost a pin"

global_connect
write_db $stage_dir/1_patch.odb
puts "stage eco: patch done"
