# Partition pins in bit-major order

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl

read_db $stage_dir/2_macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die xMax] / double($dbu)}]

# size the fields from the ports
set fields [llength [get_ports fwd_in_valid*]]
set field_width [expr {[llength [get_ports fwd_in_data*]] / $fields}]
puts "fields $fields of $field_width bits"

# order the spine pins: lower bits, middle group, upper bits
set half [expr {$field_width / 2}]
set spine {}
set outer {}
for {set bit 0} {$bit < $half} {incr bit} {
  for {set field 0} {$field < $fields} {incr field} {
    set index [expr {$field * $field_width + $bit}]
    lappend spine "fwd_in_data\[$index\]" "fwd_out_data\[$index\]"
    lappend outer "op_data\[$index\]"
  }
}
for {set field 0} {$field < $fields / 2} {incr field} {
  lappend spine "fwd_in_valid\[$field\]" "fwd_out_valid\[$field\]"
}
foreach port [get_ports {reg_addr* reg_data* reg_req}] {
  lappend spine [get_full_name $port]
}
lappend spine clk rst_n scan_en reg_clk reg_rst_n reg_ack
for {set field [expr {$fields / 2}]} {$field < $fields} {incr field} {
  lappend spine "fwd_in_valid\[$field\]" "fwd_out_valid\[$field\]"
}

# order the outer middle group: scan pairs around the address and valid pins
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains / 2} {incr chain} {
  lappend outer "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set field 0} {$field < $fields} {incr field} {
  lappend outer "op_field_valid\[$field\]"
}
lappend outer op_valid
foreach port [get_ports addr_*] {
  lappend outer [get_full_name $port]
}
for {set chain [expr {$chains / 2}]} {$chain < $chains} {incr chain} {
  lappend outer "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set bit $half} {$bit < $field_width} {incr bit} {
  for {set field 0} {$field < $fields} {incr field} {
    set index [expr {$field * $field_width + $bit}]
    lappend spine "fwd_in_data\[$index\]" "fwd_out_data\[$index\]"
    lappend outer "op_data\[$index\]"
  }
}

# check that every port has a place, once
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
set ordered [lsort [concat $spine $outer]]
if {$ordered ne [lsort $ports] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
  error "pin order does not cover the ports exactly once"
}

# spans: the whole spine edge, and the outer edge between the macro rows
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_bottom + $core_top) / 2}]
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] / double($dbu) < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu) + $macro_halo)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] / double($dbu) - $macro_halo)}]
  }
}

# bands of the M6 straps, which pins must stay clear of; the offset places the first strap's centre line
set m6_bands {}
set strap_pair [expr {2 * $m6_width + $m6_spacing}]
for {set y [expr {$core_bottom + $m6_offset - $m6_width / 2}]} {$y < $core_top} {set y [expr {$y + $m6_pitch}]} {
  lappend m6_bands [list [expr {$y - $strap_clearance}] [expr {$y + $strap_pair + $strap_clearance}]]
}

# free track positions of a layer within a span
proc pin_slots {layer_name low high} {
  global block tech dbu pin_min_tracks m6_bands
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set slots {}
  set count 0
  foreach y [$grid getGridY] {
    set y [expr {$y / double($dbu)}]
    if {$y < $low || $y > $high || [incr count] % $pin_min_tracks} {
      continue
    }
    set clear 1
    if {$layer_name eq "M6"} {
      foreach band $m6_bands {
        if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      lappend slots $y
    }
  }
  return $slots
}

# spread an edge's pins evenly over the free slots of both layers, in order of height
proc place_edge {pins x low high} {
  global pin_layers
  set slots {}
  foreach layer $pin_layers {
    foreach y [pin_slots $layer $low $high] {
      lappend slots [list $y $layer]
    }
    set used($layer) 0
  }
  set slots [lsort -real -index 0 $slots]
  set free [llength $slots]
  set count [llength $pins]
  if {$count > $free} {
    error "edge at x $x needs $count slots and has $free"
  }
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {int(($index + 0.5) * $free / $count)}]] y layer
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    incr used($layer)
    incr index
  }
  puts [format "  %d pins on %d free slots, mean pitch %.3f um" $count $free [expr {($high - $low) / $count}]]
  foreach layer $pin_layers {
    puts [format "  %s: %d pins, mean pitch %.3f um" $layer $used($layer) [expr {($high - $low) / $used($layer)}]]
  }
}

puts [format "spine edge: %d pins over %.2f um (x %.3f)" [llength $spine] [expr {$core_top - $core_bottom}] $width]
place_edge $spine $width $core_bottom $core_top
puts [format "outer edge: %d pins over %.2f um between the macro rows" [llength $outer] [expr {$band_top - $band_bottom}]]
place_edge $outer 0 $band_bottom $band_top

write_db $stage_dir/3_pins.odb
write_def $stage_dir/3_pins.def
