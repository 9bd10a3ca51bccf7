# Tap cells in the top's rows

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_slow_liberty

read_db $top_dir/4_grid.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tap every row piece, short strip rows included
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# count taps and rows by area of the top
proc outline {key} {
  global block dbu
  return [expr {round([[odb::dbDoubleProperty_find $block top_$key] getValue] * $dbu)}]
}
set spine_x0 [outline spine_x0]
set east_x [outline east_x]
set stage_width [outline stage_width]
set row_pitch [outline row_pitch]
set channel [outline channel]
proc area_of {x y} {
  global spine_x0 east_x stage_width row_pitch channel
  if {$y % $row_pitch >= $row_pitch - $channel} {return channels}
  if {$x < $spine_x0 - $stage_width} {return west_strip}
  if {$x >= $east_x + $stage_width} {return east_strip}
  return spine
}
foreach row [$block getRows] {
  set box [$row getBBox]
  incr rows([area_of [$box xMin] [$box yMin]])
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps([area_of {*}[$inst getLocation]])
  }
}
foreach area {west_strip spine east_strip channels} {
  puts [format "%-10s rows %5d taps %5d" $area $rows($area) $taps($area)]
}

write_db $top_dir/5_taps.odb
write_def $top_dir/5_taps.def
