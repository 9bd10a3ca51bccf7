# Top pins

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/settings.tcl
read_slow_liberty

read_db $top_dir/2_partitions.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc outline {key} {
  global block dbu
  return [expr {round([[odb::dbDoubleProperty_find $block top_$key] getValue] * $dbu)}]
}

# list the supply strap bands that pins must stay clear of
proc strap_bands {strap} {
  global dbu strap_clearance
  set bands {}
  set width [dict get $strap width]
  set step [expr {$width + [dict get $strap spacing]}]
  foreach start [list [dict get $strap offset] [expr {[dict get $strap offset] + $step}]] {
    lappend bands [list [expr {round(($start - $strap_clearance) * $dbu)}] \
                        [expr {round(($start + $width + $strap_clearance) * $dbu)}]]
  }
  return [list [expr {round([dict get $strap pitch] * $dbu)}] $bands]
}
set blocked(M5) [strap_bands $m5_strap]
set blocked(M6) [strap_bands $m6_strap]

proc in_strap {layer position} {
  global blocked
  if {![info exists blocked($layer)]} {
    return 0
  }
  lassign $blocked($layer) pitch bands
  foreach band $bands {
    lassign $band low high
    set phase [expr {($position - $low) % $pitch}]
    if {$phase < $high - $low} {
      return 1
    }
  }
  return 0
}

# find the nearest free track of a layer on one die edge
proc free_track {layer side position} {
  global block tech used
  set layer_object [$tech findLayer $layer]
  set grid [$block findTrackGrid $layer_object]
  if {$side in {west east}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(double($position - $origin) / $step)}]
  for {set offset 0} {$offset < $count} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      if {$candidate < 0 || $candidate >= $count} {
        continue
      }
      set track [expr {$origin + $candidate * $step}]
      if {![info exists used($side,$layer,$track)] && ![in_strap $layer $track]} {
        set used($side,$layer,$track) 1
        return $track
      }
    }
  }
  error "no free $layer track on the $side edge near $position"
}

proc place_port {name layer side position} {
  global block dbu die placed
  set track [free_track $layer $side $position]
  switch $side {
    west  {set location [list 0 $track]}
    east  {set location [list [$die xMax] $track]}
    south {set location [list $track 0]}
    north {set location [list $track [$die yMax]]}
  }
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [lmap value $location {expr {double($value) / $dbu}}]
  set placed($name) $side/$layer
}

# spread ports evenly over a span, turning over the layers
proc spread_ports {names layers side low high} {
  set count [llength $names]
  set step [expr {double($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_port $name $layer $side [expr {round($low + ($index + 0.5) * $step)}]
    incr index
  }
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      return [[$shape getTechLayer] getName]
    }
  }
}

# place_pin reports each pin it moves onto the edge
suppress_message PPL 70

# face each outer partition pin with its top port
foreach inst [$block getInsts] {
  if {![regexp $stage_pattern [$inst getName] -> index]} {
    continue
  }
  set box [$inst getBBox]
  set side [expr {$index % 2 == 0 ? "west" : "east"}]
  set outer_x [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  set spine_x [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {abs($x - $outer_x) > abs($x - $spine_x)} {
      continue
    }
    set layer [pin_layer $iterm]
    if {$layer ni $side_pin_layers} {
      set layer [lindex $side_pin_layers 0]
    }
    set bterm [lindex [$net getBTerms] 0]
    place_port [$bterm getName] $layer $side [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
}

# order bus bits bit-major like the partition pins: bit b of field f is data bit f * width + b
proc bit_major {pattern width} {
  global block
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [regexp {\[([0-9]+)\]$} $name -> bit]} {
      lappend keyed [list [expr {($bit % $width) * 1000 + $bit / $width}] $name]
    }
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc bus_bits {pattern} {
  global block
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend keyed [list $bit $name]
    }
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# chain in at the south end of the spine
set margin [expr {round($pin_margin * $dbu)}]
set spine_low [expr {[outline spine_x0] + $margin}]
set spine_high [expr {[outline east_x] - $margin}]
# The field width is the data bits over the field valids.
set field_count [llength [bus_bits chain_in_valid*]]
set data_count [llength [bus_bits chain_in_data*]]
if {$field_count == 0 || $data_count % $field_count != 0} {
  error "chain_in has $data_count data bits for $field_count fields"
}
set field_width [expr {$data_count / $field_count}]
puts "chain ports: $field_count fields of $field_width bits"
set data [bit_major chain_in_data* $field_width]
set half [expr {[llength $data] / 2}]
set names [concat [lrange $data 0 $half-1] [bus_bits chain_in_valid*] [lrange $data $half end]]
spread_ports $names $end_pin_layers south $spine_low $spine_high

# chain out, register port, reg_clk and resets at the north end
set register {}
foreach pattern $register_ports {
  set register [concat $register [bus_bits $pattern]]
}
set data [bit_major chain_out_data* $field_width]
set names [concat [lrange $data 0 $half-1] [bus_bits chain_out_valid*] $register [lrange $data $half end]]
spread_ports $names $end_pin_layers north $spine_low $spine_high

# clk, op_ready and scan_en in the middle channel
set row_pitch [outline row_pitch]
set channel [outline channel]
set middle [expr {2 * $row_pitch - $channel / 2}]
place_port clk M6 west $middle
place_port op_ready M4 west $middle
place_port scan_en M6 east $middle

# top scan chains beside their stretch of the spine
# The top's clk chains are cut from the spine's flops south to north, and the last, reg_clk chain ends at the
# register decode in the north. Each chain's port pair goes to the spine end or channel end with the shortest
# way to the middle of its stretch, since the channels are the only way across the partitions.
set top_chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] && ![info exists placed([$bterm getName])]} {
    lappend top_chains $index
  }
}
set top_chains [lsort -integer $top_chains]
set spine_middle [expr {([outline spine_x0] + [outline east_x]) / 2}]
set spots [list [list south 0 0] [list north [$die yMax] 0]]
foreach channel_index {1 2 3} {
  set y [expr {$channel_index * $row_pitch - $channel / 2}]
  lappend spots [list "west $channel_index" $y $spine_middle]
  lappend spots [list "east $channel_index" $y [expr {[$die xMax] - $spine_middle}]]
}
set clk_chains [expr {[llength $top_chains] - 1}]
set index 0
foreach chain $top_chains {
  set target [expr {$index < $clk_chains ? ($index + 0.5) * [$die yMax] / $clk_chains : [$die yMax]}]
  set best ""
  foreach spot $spots {
    lassign $spot name y across
    set cost [expr {abs($target - $y) + $across}]
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  lappend spot_ports($best) "scan_in\[$chain\]" "scan_out\[$chain\]"
  incr index
}
foreach spot [lsort [array names spot_ports]] {
  set names $spot_ports($spot)
  lassign $spot side channel_index
  if {$side in {south north}} {
    spread_ports $names $end_pin_layers $side $spine_low $spine_high
    continue
  }
  set low [expr {$channel_index * $row_pitch - $channel + $margin}]
  set high [expr {$channel_index * $row_pitch - $margin}]
  if {$channel_index == 2} {
    # leave the middle of this channel to clk and scan_en
    set high [expr {$middle - 2 * $margin}]
  }
  spread_ports $names $side_pin_layers $side $low $high
}
puts "top scan ports: [join [lmap spot [lsort [array names spot_ports]] {format "%s %d" $spot [llength $spot_ports($spot)]}] {, }]"

# report pins per edge and layer
set left {}
foreach bterm [$block getBTerms] {
  if {![info exists placed([$bterm getName])]} {
    lappend left [$bterm getName]
  }
}
if {[llength $left] > 0} {
  error "ports without a planned place: [lrange $left 0 9]"
}
foreach {name where} [array get placed] {
  incr count($where)
}
foreach where [lsort [array names count]] {
  puts [format "pins %-9s %5d" $where $count($where)]
}
puts "pins placed [array size placed]"

write_db $top_dir/3_pins.odb
write_def $top_dir/3_pins.def
