# Picture of a stage

source [file dirname [info script]]/../flow/kit.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# give the area, since a window that was never shown has no size
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
puts "wrote $::env(PNG)"
