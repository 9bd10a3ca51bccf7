# Timing ECO on the routed top: swap the cells beside short partition pins, and add delay cells

source [file dirname [info script]]/../flow/top/kit.tcl
source [file dirname [info script]]/../flow/top/settings.tcl
source [file dirname [info script]]/../flow/top/budgets.tcl

read_both_corners
read_db $::env(START_DB)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# keep every cell's place but the fillers', to show that no released cell moves
set before [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# read the planned swaps
set file [open $::env(CHANGES)]
set changes [split [string trim [read $file]] "\n"]
close $file

# swap each cell in place; every swap keeps the footprint, so no cell moves
set nets {}
set pads {}
set record [open $eco_dir/cells_changed.txt w]
foreach change $changes {
  if {$change eq ""} {
    continue
  }
  lassign $change kind name master
  if {$kind eq "pad"} {
    lappend pads [list $name $master]
    continue
  }
  if {$kind ne "swap"} {
    error "top timing eco: unknown change $change"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "top timing eco: no cell $name"
  }
  set old [[$inst getMaster] getName]
  set location [$inst getLocation]
  set width [[$inst getMaster] getWidth]
  swap_master $name $master
  if {[$inst getLocation] ne $location || [[$inst getMaster] getWidth] != $width} {
    error "top timing eco: $name as $master does not keep its place and width"
  }
  puts $record [list resized $name $old $master]

  # A swap between cell families moves the pins, so the cell's nets are routed again. A flavour swap keeps them.
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} new_base
  if {$old_base ne $new_base} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
}

# put a delay cell in front of each listed partition input, on a net of its own
# The input's net loses its last stretch to the pin, so its wiring is taken off and routed again.
set index 0
foreach entry $pads {
  lassign $entry pin master
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "top timing eco: no pin $pin"
  }
  set net [$iterm getNet]
  insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name budget_hold_$index \
    -net_name budget_hold_net_$index
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [dict exists $before [[$driver getInst] getName]]
      || [[[$driver getInst] getMaster] getName] ne $master} {
    error "top timing eco: the delay cell for $pin was not made"
  }
  set inst [$driver getInst]
  set cell_name [$inst getName]
  set net_name [[$iterm getNet] getName]
  lassign [[$iterm getBBox] ll] pin_x pin_y
  $inst setLocation $pin_x $pin_y
  $inst setPlacementStatus PLACED
  puts $record [list added $cell_name $master $pin]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets [$net getName] $net_name
  incr index
}
close $record

# place the delay cells in the gaps of the rows with every other cell locked
if {[llength $pads]} {
  set fillers 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fillers
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
  filler_placement $fill_cells
  puts "top timing eco: [llength $pads] delay cells placed, $fillers fillers taken out and the gaps filled again"
}

# no released cell but the fillers may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  error "top timing eco: $moved released cells moved"
}
set nets [lsort -unique $nets]
set file [open $eco_dir/nets_changed.txt w]
foreach name $nets {
  puts $file $name
}
close $file
puts "top timing eco: [expr {[llength $changes] - [llength $pads]}] cells swapped, [llength $pads] delay cells added, [llength $nets] nets to route again"

check_placement -verbose
write_db $eco_dir/1_swap.odb
write_def $eco_dir/1_swap.def
puts "top timing eco: swap done"
