# Code 31 ECO: place the new cells around the locked layout

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/open_spans.tcl

read_db $stage_dir/1_patch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# list the new cells from the patch record
set new_cells {}
set record [open $stage_dir/cells_patch.txt]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      error "stage eco: added cell [lindex $line 1] is not in the layout"
    }
    lappend new_cells $inst
  }
}
close $record
puts "stage eco: [llength $new_cells] new cells to place"

# start each new cell at the mean of its placed neighbours, a few rounds so that chains of new cells settle
# A net with many pins pulls only through its driver, since its loads are spread over the partition.
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] {}
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pins [$net getITerms]
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([llength $pins] > 12 && ![$other isOutputSignal])} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $position $name]} {
          set place [dict get $position $name]
          if {![llength $place]} {
            continue
          }
          lassign $place x y
        } else {
          set box [$neighbour getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_cells {
  set place [dict get $position [$inst getName]]
  if {![llength $place]} {
    error "stage eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# keep the new cells out of row spans that have no row above or below
set open_spans [open_row_spans $block]
set blockages {}
foreach span $open_spans {
  lappend blockages [odb::dbBlockage_create $block {*}$span]
}
puts "stage eco: [llength $open_spans] row spans without a row beside them kept free of new cells"

# lock every released cell, legalize the new ones, and give the released cells their status back
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $position [$inst getName]]} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# require every new cell outside the open row spans
set inside [cells_in_spans $new_cells $open_spans]
if {$inside} {
  error "stage eco: $inside new cells stand in row spans without a row beside them"
}

# hang each new load of a released register on the nearest net of that register's tree of the same polarity
# The released layout buffered these nets for the old cone, so its buffers and inverter pairs serve the new one.
set eco_names [dict create]
foreach inst $new_cells {
  dict set eco_names [$inst getName] 1
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc buffer_tree {net} {
  global eco_names
  set queue [list [list $net 0]]
  set nets {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] current inverted
    if {!$inverted} {
      lappend nets $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $eco_names [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master] || [set output [[$inst findITerm Y] getNet]] eq "NULL"} {
        continue
      }
      if {[string match BUF* $master]} {
        lappend queue [list $output $inverted]
      } elseif {[string match INV* $master]} {
        lappend queue [list $output [expr {!$inverted}]]
      }
    }
  }
  return $nets
}
set lost [dict create]
set source [open $stage_dir/nets_lost.txt]
while {[gets $source line] >= 0} {
  dict set lost [lindex $line 0] 1
}
close $source
set tree_cache [dict create]
set moved 0
set touched [open $stage_dir/nets_place.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $eco_names [$driver getName]] || ![[$driver getMaster] isSequential]} {
      continue
    }
    if {![dict exists $tree_cache [$net getName]]} {
      dict set tree_cache [$net getName] [buffer_tree $net]
    }
    # take the nearest net of the tree that lost a pin to the old cone, else the nearest of all, so that
    # the ECO changes as few nets as it can
    set candidates [dict get $tree_cache [$net getName]]
    set lost_candidates [lmap candidate $candidates {expr {[dict exists $lost [$candidate getName]] ? $candidate : [continue]}}]
    if {[llength $lost_candidates]} {
      set candidates $lost_candidates
    }
    set best $net
    set best_distance 1e30
    foreach candidate $candidates {
      lassign [[driver_of $candidate] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      puts $touched [list [$best getName]]
      incr moved
    }
  }
}
puts "stage eco: $moved new loads moved onto released buffers"

# sweep the buffers and inverters that drive nothing now
set swept 0
set record [open $stage_dir/cells_place.txt w]
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $eco_names [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    puts $record [list removed [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
    if {$input ne "NULL"} {
      puts $touched [list [$input getName]]
    }
    incr swept
    set again 1
  }
}
close $record
close $touched
puts "stage eco: $swept unloaded buffers and inverters swept"

# report how far the new cells moved from their start
set moves {}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
}
set moves [lsort -real $moves]
puts [format "stage eco: new cells placed, median move %.2f um, largest %.2f um" \
  [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]]

write_db $stage_dir/2_place.odb
write_def $stage_dir/2_place.def
puts "stage eco: place done"
