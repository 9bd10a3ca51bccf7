# Floorplan check of the top

source [file dirname [info script]]/../flow/top/kit.tcl
source [file dirname [info script]]/../flow/top/settings.tcl

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um" [microns [$die xMax]] [microns [$die yMax]]]

# partitions: stage s in row s/2, west R0 and east MY
set stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp $stage_pattern [$inst getName] -> index]} {
    dict set stages $index $inst
  }
}
result partition_count [expr {[dict size $stages] == 8}] "[dict size $stages] partitions found"
set row_boxes {}
set bad_orient {}
set bad_rows {}
for {set row 0} {$row < 4} {incr row} {
  set west [dict get $stages [expr {2 * $row}]]
  set east [dict get $stages [expr {2 * $row + 1}]]
  foreach inst [list $west $east] expected {R0 MY} {
    if {[$inst getOrient] ne $expected || ![$inst isFixed]} {
      lappend bad_orient "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west_box yMin] != [$east_box yMin] || [$west_box xMax] >= [$east_box xMin]} {
    lappend bad_rows "row [expr {$row + 1}]"
  }
  lappend row_boxes [list $west_box $east_box]
}
result orientation [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "west R0, east MY, all fixed"}]
result rows [expr {[llength $bad_rows] == 0}] \
  [expr {[llength $bad_rows] ? "misaligned: [join $bad_rows {, }]" : "pairs level, west of east, rows 1 to 4 south to north"}]

# channels between rows
set channels {}
set channels_ok 1
for {set row 0} {$row < 3} {incr row} {
  set below [lindex $row_boxes $row 0]
  set above [lindex $row_boxes [expr {$row + 1}] 0]
  set gap [microns [expr {[$above yMin] - [$below yMax]}]]
  lappend channels [format %.3f $gap]
  if {$gap <= 0 || $gap > $channel_max} {
    set channels_ok 0
  }
}
result channels $channels_ok "widths [join $channels {, }] um, limit $channel_max um"

# strips and spine
set west_strip [microns [expr {[[lindex $row_boxes 0 0] xMin] - [$die xMin]}]]
set east_strip [microns [expr {[$die xMax] - [[lindex $row_boxes 0 1] xMax]}]]
set spine_x0 [[lindex $row_boxes 0 0] xMax]
set spine_x1 [[lindex $row_boxes 0 1] xMin]
set spine [microns [expr {$spine_x1 - $spine_x0}]]
set strip_ok [expr {abs($west_strip - $strip_width) < 1.0 && abs($east_strip - $strip_width) < 1.0}]
result strips $strip_ok [format "west %.3f um, east %.3f um, planned %.1f um" $west_strip $east_strip $strip_width]
result spine [expr {$spine > 0}] [format "%.3f um" $spine]

# pins: edge and layer of every port
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc edge_of {place} {
  global die
  lassign $place x0 y0 x1 y1
  if {$x0 == [$die xMin]} {return west}
  if {$x1 == [$die xMax]} {return east}
  if {$y0 == [$die yMin]} {return south}
  if {$y1 == [$die yMax]} {return north}
  return inside
}
set stage_ports [dict create]
dict for {index inst} $stages {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        dict set stage_ports [$bterm getName] $index
      }
    }
  }
}
set middle_low [[lindex $row_boxes 1 0] yMax]
set middle_high [[lindex $row_boxes 2 0] yMin]
set side_errors {}
set layer_errors {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend unplaced $name
    continue
  }
  lassign $place x0 y0 x1 y1 layer
  set edge [edge_of $place]
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$edge in {west east} && $layer ni $side_pin_layers} {
    lappend layer_errors "$name on $layer at the $edge edge"
  }
  if {$edge in {north south} && ($level > 7 || [[$tech findLayer $layer] getDirection] ne "VERTICAL")} {
    lappend layer_errors "$name on $layer at the $edge edge"
  }
  set expected {}
  if {[regexp {^(addr_|op_data|op_valid|op_field_valid|scan_in|scan_out)} $name]
      && [dict exists $stage_ports $name]} {
    set index [dict get $stage_ports $name]
    set expected [expr {$index % 2 == 0 ? "west" : "east"}]
    set box [[dict get $stages $index] getBBox]
    if {$edge eq $expected && ($y0 < [$box yMin] || $y1 > [$box yMax])} {
      lappend side_errors "$name beside no part of u_stage$index"
    }
  } elseif {[string match chain_in_* $name]} {
    set expected south
  } elseif {[string match chain_out_* $name] || [string match reg_* $name] || $name eq "rst_n"} {
    set expected north
  } elseif {$name eq "clk"} {
    set expected west
    if {$y0 < $middle_low || $y1 > $middle_high} {
      lappend side_errors "clk outside the channel between rows 2 and 3"
    }
  }
  if {$expected in {north south} && ($x0 < $spine_x0 || $x1 > $spine_x1)} {
    lappend side_errors "$name off the spine at the $edge edge"
  }
  if {$expected ne "" && $edge ne $expected} {
    lappend side_errors "$name on the $edge edge, expected $expected"
  }
  incr pins($edge/$layer)
}
result pins_placed [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "unplaced: [lrange $unplaced 0 4]" : "[llength [$block getBTerms]] ports"}]
result pin_sides [expr {[llength $side_errors] == 0}] \
  [expr {[llength $side_errors] ? "[llength $side_errors] wrong, first: [lrange $side_errors 0 2]" : "every port on its planned edge and span"}]
result pin_layers [expr {[llength $layer_errors] == 0}] \
  [expr {[llength $layer_errors] ? "[llength $layer_errors] wrong, first: [lrange $layer_errors 0 2]" : "west and east on [join $side_pin_layers /], north and south on vertical layers up to M7"}]
foreach where [lsort [array names pins]] {
  puts [format "  pins %-9s %5d" $where $pins($where)]
}

# routing layers: signals up to M7 in the settings and the wiring
regexp {M([0-9]+)-M([0-9]+)} $signal_layers -> low high
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_wires
    }
  }
}
result routing_layers [expr {$high <= 7 && $high_wires == 0}] \
  "signal layers $signal_layers in the settings, $high_wires signal wires above M7"

# supplies: straps on M8 and M9, nothing above
set supply_errors {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_errors "$name missing"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      lappend supply_errors "$name has no $layer straps"
    }
  }
  foreach layer [dict keys $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > 9} {
      lappend supply_errors "$name on $layer"
    }
  }
}
result supplies [expr {[llength $supply_errors] == 0}] \
  [expr {[llength $supply_errors] ? [join $supply_errors ", "] : "VDD and VSS strapped on M8 and M9"}]

# supplies on M7: via landings only
# A supply shape on M7 that is not part of a via passes only as a pad on a landing of its own net and no
# larger than the largest landing, so a strap of any length fails.
set landing_long 0
set landing_short 0
set m7_shapes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set landings($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend m7_shapes [list $name wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M7"} {
          continue
        }
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        set landing_long [expr {max($landing_long, $width, $height)}]
        set landing_short [expr {max($landing_short, min($width, $height))}]
        lappend landings($name) [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend m7_shapes [list $name pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
set m7_errors {}
foreach item $m7_shapes {
  lassign $item name kind x0 y0 x1 y1
  set long [expr {max($x1 - $x0, $y1 - $y0)}]
  set short [expr {min($x1 - $x0, $y1 - $y0)}]
  set on_landing 0
  if {$long <= $landing_long && $short <= $landing_short} {
    foreach landing $landings($name) {
      lassign $landing lx0 ly0 lx1 ly1
      if {$x0 < $lx1 && $lx0 < $x1 && $y0 < $ly1 && $ly0 < $y1} {
        set on_landing 1
        break
      }
    }
  }
  if {!$on_landing} {
    lappend m7_errors [format "%s %s %.3f,%.3f to %.3f,%.3f" $name $kind \
      [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  }
}
set landing_count [expr {[llength $landings(VDD)] + [llength $landings(VSS)]}]
result m7_supply [expr {[llength $m7_errors] == 0}] [expr {[llength $m7_errors]
  ? "[llength $m7_errors] supply shapes on M7 beyond via landings, first: [join [lrange $m7_errors 0 2] {; }]"
  : [format "VDD and VSS on M7 only in %d via landings, largest %.3f x %.3f um" $landing_count \
      [microns $landing_long] [microns $landing_short]]}]

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
