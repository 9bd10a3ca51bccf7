# Picture of the top

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(STAGE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# give the area, since a window that was never shown has no size
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
} else {
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
# hide the supply grid once cells are placed, so that they show
set placed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    incr placed_cells
  }
}
set options {}
if {$placed_cells > 10000} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
set pixels 1400
if {[info exists ::env(PIXELS)]} {
  set pixels $::env(PIXELS)
}
set resolution [expr {max(([lindex $area 2] - [lindex $area 0]), ([lindex $area 3] - [lindex $area 1])) / double($pixels)}]
save_image -area $area -resolution $resolution {*}$options $::env(PNG)
puts "wrote $::env(PNG)"
