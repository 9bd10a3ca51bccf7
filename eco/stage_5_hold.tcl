# Code 31 ECO: take the held layout back into a database

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl

read_def $stage_dir/5_hold.def

# tie the supply pins again, since a DEF holds no global connection rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "stage eco: [check_wires] wiring faults"
write_db $stage_dir/5_hold.odb
puts "stage eco: hold done"
