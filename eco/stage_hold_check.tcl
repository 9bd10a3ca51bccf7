# Code 31 ECO: check a routed layout read from DEF

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $route_threads

read_def $::env(DEF)
check_routed_drc $::env(REPORT)
puts "stage hold nets: [check_wires] wiring faults"
