# Partition placement

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_slow_liberty

read_db $top_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc outline {key} {
  global block
  return [[odb::dbDoubleProperty_find $block top_$key] getValue]
}

# place each pair west R0 and east MY, row by row from the south
set placed 0
foreach inst [$block getInsts] {
  if {![regexp $stage_pattern [$inst getName] -> index]} {
    continue
  }
  set row [expr {$index / 2}]
  set y [expr {$row * [outline row_pitch]}]
  if {$index % 2 == 0} {
    set x [outline strip]
    set orient R0
  } else {
    set x [outline east_x]
    set orient MY
  }
  # The partitions reach the die edges, outside the rows, so they are placed through the database.
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  puts [format "%s row %d %s at (%.3f, %.3f)" [$inst getName] [expr {$row + 1}] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

  # check the site and track lattice
  set site_step [expr {round([outline site_width] * $dbu)}]
  set row_step [expr {round([outline lattice_y] * $dbu)}]
  if {[$box xMin] % $site_step != 0 || [$box yMin] % $row_step != 0} {
    error "[$inst getName] is off the site or track lattice"
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "found $placed partitions, expected 8"
}

# keep rows and cells off the partition edges
set halo [expr {round($partition_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[regexp $stage_pattern [$inst getName]]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

write_db $top_dir/2_partitions.odb
write_def $top_dir/2_partitions.def
