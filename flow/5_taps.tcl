# Well taps

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl

read_db $stage_dir/4_grid.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# place taps, with the same margin around the macros as the rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# count rows without a tap, the short ones in the channels first of all
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict incr taps_by_row [lindex [$inst getLocation] 1]
  }
}
set bare 0
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {![dict exists $taps_by_row $y]} {
    incr bare
    puts "row [$row getName] at y [expr {$y / double($dbu)}] has no tap"
  }
}
puts "[llength [$block getRows]] rows, $bare without a tap"
if {$bare} {
  error "rows without a tap"
}

write_db $stage_dir/5_taps.odb
write_def $stage_dir/5_taps.def
