# Macro pairs along the outer edge

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl

read_db $stage_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# find the macros and their word and bank
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp $macro_name_pattern [$inst getName] -> bank word]} {
    error "macro [$inst getName] has no bank and word in its name"
  }
  dict set macros $word $bank $inst
  set master [$inst getMaster]
}
if {[dict size $macros] != 4} {
  error "expected four words of macros, found [dict keys $macros]"
}
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# columns of the outer and inner pair, bank 0 mirrored so its pins face bank 1
set site_width 0.054
set x [expr {[$core xMin] / double($dbu)}]
set columns {}
foreach pair {outer inner} {
  set left [snap_up $x $site_width]
  set right [snap_up [expr {$left + $macro_width + $channel_width}] $site_width]
  lappend columns [list $left $right]
  # Keep two halos between the backs of neighbouring pairs, since abutting macros break the M4
  # spacing rule along their shared edge.
  set x [expr {$right + $macro_width + 2 * $macro_halo}]
}

# rows on a 2.16 um step, which puts every macro pin on an M4 track and the macro edge on a row
set row_step 2.16
set south [snap_up [expr {[$core yMin] / double($dbu)}] $row_step]
set north [snap_down [expr {[$core yMax] / double($dbu) - $macro_height}] $row_step]

# place words 0 and 1 south, 2 and 3 north, the even word outermost
foreach word {0 1 2 3} {
  set y [expr {$word < 2 ? $south : $north}]
  lassign [lindex $columns [expr {$word % 2}]] left right
  place_macro -macro_name [[dict get $macros $word 0] getName] -location [list $left $y] -orientation MY -exact
  place_macro -macro_name [[dict get $macros $word 1] getName] -location [list $right $y] -orientation R0 -exact
  puts [format "word %d: bank 0 at %.3f, bank 1 at %.3f, y %.3f, channel %.3f um" $word $left $right $y \
    [expr {$right - $left - $macro_width}]]
}
foreach word [dict keys $macros] {
  foreach bank {0 1} {
    [dict get $macros $word $bank] setPlacementStatus FIRM
  }
}

# keep rows clear of the macro edges for pin access
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $stage_dir/2_macros.odb
write_def $stage_dir/2_macros.def
