# Code 31 ECO: route a few nets again around held wiring

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl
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
    set net [$block findNet [string map {\\[ [ \\] ]} $name]]
  }
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "stage hold nets: free net $name is not in the layout"
  }
  dict set free [$net getName] $net
}
close $source

# hold every other net as a special net, which the router leaves as it is and routes around
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $free [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
puts "stage hold nets: [dict size $free] nets free, [llength $held] held"

# keep the free nets off the halos around held clock wires
set tech [ord::get_db_tech]
set halos {}
set source [open $::env(HALO)]
while {[gets $source line] >= 0} {
  lassign $line layer_name x0 y0 x1 y1
  lappend halos [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
}
close $source
puts "stage hold nets: [llength $halos] halos around held clock wires"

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

# route them, going on from the last call's wires while the violations fall
set last ""
foreach call {1 2 3} {
  detailed_route -output_drc $::env(REPORT) -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  set report [open $::env(REPORT)]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  puts "stage hold nets: route call $call leaves $violations violations"
  if {$violations == 0 || ($last ne "" && $violations >= $last)} {
    break
  }
  set last $violations
}

# check the whole layout with every net regular again
foreach halo $halos {
  odb::dbObstruction_destroy $halo
}
foreach net $held {
  $net clearSpecial
}
check_routed_drc $::env(REPORT)
puts "stage hold nets: [check_wires] wiring faults"
write_def $::env(OUTDEF)
