# Picture of a stage

source [file dirname [info script]]/../flow/kit.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# hide the supply straps once cells are placed, so the cells show
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr placed
  }
}
set supply [expr {$placed ? "false" : "true"}]

# give the area, since a window that was never shown has no size
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution 0.1 -display_option [list Nets/Power $supply] \
  -display_option [list Nets/Ground $supply] $::env(PNG)
puts "wrote $::env(PNG)"
