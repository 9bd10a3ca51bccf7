# Code 31 ECO: take the held layout back into a database

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl

read_def $stage_dir/5_hold.def
puts "stage eco: [check_wires] wiring faults"
write_db $stage_dir/5_hold.odb
puts "stage eco: hold done"
