# Timing ECO on the routed top: route the changed nets around held wiring

source [file dirname [info script]]/../flow/top/kit.tcl
source [file dirname [info script]]/../flow/top/settings.tcl
set_thread_count $route_threads

read_def $::env(DEF)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# read the nets that may move
set free [dict create]
set source [open $::env(FREE)]
while {[gets $source name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "top timing eco: changed net $name is not in the layout"
  }
  dict set free $name $net
}
close $source

# hold every other net as a special net, which the router leaves as it is and routes around
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free [$net getName]] && ![$net isSpecial]} {
    $net setSpecial
    lappend held $net
  }
}
puts "top timing eco: [dict size $free] nets free, [llength $held] held"

# mark the free nets changed inside an incremental session, keeping their wires as a start
global_route -start_incremental
dict for {name net} $free {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT) -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# check the whole layout with every net regular again
foreach net $held {
  $net clearSpecial
}
check_routed_drc $::env(REPORT)
set report [open $::env(REPORT)]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "top timing eco: $violations routing violations"
puts "top timing eco: [check_wires] wiring faults"
write_def $::env(OUTDEF)
write_db $::env(OUTDB)
puts "top timing eco: route done"
