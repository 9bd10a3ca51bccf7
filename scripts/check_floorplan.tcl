# Floorplan and scan check of the stage

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/settings.tcl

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

# read the floorplan for its utilization, then the placed design
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ($width * $height)}]
result utilization [expr {abs($utilization - $target_utilization) <= 0.015}] \
  [format "%.1f%% of the %.3f x %.3f um outline at the floorplan, target %.0f%%" \
    [expr {100 * $utilization}] $width $height [expr {100 * $target_utilization}]]
result aspect [expr {abs($height / $width - $aspect_ratio) <= 0.02}] \
  [format "height over width %.3f, target %.2f" [expr {$height / $width}] $aspect_ratio]

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[microns [$die xMax]] != $width || [microns [$die yMax]] != $height} {
  result outline 0 "placed outline differs from the floorplan"
}

# macros: pairs facing across the channel, against the north and south edges
set macros [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes $box
  if {![regexp $macro_name_pattern [$inst getName] -> bank word]} {
    result macro_names 0 "[$inst getName] has no bank and word"
    continue
  }
  dict set macros $word $bank $inst
}
result macro_count [expr {[llength $macro_boxes] == 8 && [dict size $macros] == 4}] \
  "[llength $macro_boxes] macros in [dict size $macros] words"
dict for {word banks} $macros {
  set left [dict get $banks 0]
  set right [dict get $banks 1]
  set orient_ok [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"}]
  result "macro_orientation w$word" $orient_ok "bank 0 [$left getOrient], bank 1 [$right getOrient]"
  set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  set same_row [expr {[[$left getBBox] yMin] == [[$right getBBox] yMin]}]
  result "macro_channel w$word" [expr {$same_row && abs($channel - $channel_width) < 0.06}] \
    [format "%.3f um between the pin edges, target %.2f" $channel $channel_width]
  foreach inst [list $left $right] {
    set box [$inst getBBox]
    set at_edge [expr {abs([$box yMin] - [$core yMin]) <= 2.16 * $dbu || abs([$core yMax] - [$box yMax]) <= 2.16 * $dbu}]
    set on_grid [expr {[$box xMin] % 1 == 0 && [$box yMin] % round(2.16 * $dbu) == 0}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set outer [expr {[$box xMax] < ([$core xMin] + [$core xMax]) * 0.8}]
    result "macro_place [$inst getName]" [expr {$at_edge && $on_grid && $inside && $outer && [$inst isFixed]}] \
      [format "at (%.3f, %.3f), %s" [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus]]
  }
}
set overlaps 0
foreach a $macro_boxes {
  foreach b $macro_boxes {
    if {$a ne $b && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
result macro_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"

# keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
result keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# pins: side by prefix, layers, the outer ones between the macro rows
set spine_prefixes {fwd_in_ fwd_out_ reg_ clk rst_n reg_rst_n scan_en}
set outer_prefixes {addr_ op_ scan_in scan_out}
set band_bottom [microns [$core yMin]]
set band_top [microns [$core yMax]]
foreach macro $macro_boxes {
  if {[$macro yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set band_bottom [expr {max($band_bottom, [microns [$macro yMax]])}]
  } else {
    set band_top [expr {min($band_top, [microns [$macro yMin]])}]
  }
}
set wrong {}
set layers {}
set pin_y [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend wrong "$name has [llength $bpins] shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  dict incr layers $layer
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set pin_y $name $y
  set side [expr {$x > $width - 1.0 ? "spine" : ($x < 1.0 ? "outer" : "inside")}]
  set expected ""
  foreach prefix $spine_prefixes {
    if {[string match $prefix* $name]} {
      set expected spine
    }
  }
  foreach prefix $outer_prefixes {
    if {[string match $prefix* $name]} {
      set expected outer
    }
  }
  if {$side ne $expected} {
    lappend wrong "$name on the $side edge, expected $expected"
  } elseif {$side eq "outer" && ($y < $band_bottom || $y > $band_top)} {
    lappend wrong "$name at y $y beside a macro"
  }
  if {$layer ni $pin_layers} {
    lappend wrong "$name on $layer"
  }
}
result pin_sides [expr {[llength $wrong] == 0}] \
  "[llength $wrong] misplaced pins [lrange $wrong 0 4]; layers [dict get $layers]"

# pins: bit-major order, forwarded bits in pairs
set fields [llength [dict keys $pin_y {fwd_in_valid*}]]
set field_width [expr {[llength [dict keys $pin_y {fwd_in_data*}]] / $fields}]
set disorder {}
foreach prefix {fwd_in_data op_data} {
  set last -1.0
  set half [expr {$field_width / 2}]
  for {set bit 0} {$bit < $field_width} {incr bit} {
    if {$bit == $half} {
      set last -1.0
    }
    for {set field 0} {$field < $fields} {incr field} {
      set y [dict get $pin_y "$prefix\[[expr {$field * $field_width + $bit}]\]"]
      if {$y <= $last} {
        lappend disorder "$prefix bit $bit field $field"
      }
      set last $y
    }
  }
}
set apart 0
dict for {name y} $pin_y {
  if {[regexp {^fwd_in_(data|valid)\[([0-9]+)\]$} $name -> kind index] &&
      abs($y - [dict get $pin_y "fwd_out_$kind\[$index\]"]) > 1.0} {
    incr apart
  }
}
result pin_order [expr {[llength $disorder] == 0 && $apart == 0}] \
  "[llength $disorder] pins out of bit-major order [lrange $disorder 0 3], $apart forwarded pairs apart"

# pins and wires: nothing above M6, M6 pins clear of the straps
set top_routing [[$tech findLayer M6] getRoutingLevel]
set high {}
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_routing} {
        lappend high "[$net getName] on [$layer getName]"
      }
      if {[$layer getName] eq "M6" && ![$box isVia]} {
        lappend straps [list [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
}
set layers_ok [expr {[lindex [split $signal_layers -] end] eq "M6" && [lindex [split $clock_layers -] end] eq "M6"}]
result routing_layers [expr {$layers_ok && [llength $high] == 0}] \
  "signal $signal_layers, clock $clock_layers, [llength $high] supply shapes above M6"
set crowded {}
dict for {name y} $pin_y {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne "M6"} {
    continue
  }
  foreach strap $straps {
    if {$y > [lindex $strap 0] - 0.05 && $y < [lindex $strap 1] + 0.05} {
      lappend crowded $name
    }
  }
}
result pin_straps [expr {[llength $crowded] == 0 && [llength $straps] > 0}] \
  "[llength $straps] M6 straps, [llength $crowded] M6 pins on them [lrange $crowded 0 3]"

# supplies: every power and ground pin on its net, macros included
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net [lrange $loose 0 3]"

# taps: every row holds one
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict set tapped [lindex [$inst getLocation] 1] 1
  }
}
set bare 0
foreach row [$block getRows] {
  if {![dict exists $tapped [lindex [$row getOrigin] 1]]} {
    incr bare
  }
}
result taps [expr {$bare == 0 && [dict size $tapped] > 0}] "[llength [$block getRows]] rows, $bare without a tap"

# chains: length, clock purity, count, and the wiring that the file describes
proc clock_root {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
# net behind any buffers that repair put on a link
proc buffered_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set chains {}
set chain_file [open $::env(CHAINS) r]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out clock length]} {
    lappend chains [list $chain $scan_in $scan_out $clock]
    set members($chain) {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lappend members($chain) $name
  }
}
close $chain_file
set clk_count 0
set seen [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set seen [$inst getName] 0
    if {[clock_root [$inst findITerm CLK]] eq "clk"} {
      incr clk_count
    }
  }
}
set expected_chains [expr {($clk_count + $chain_max_length - 1) / $chain_max_length + 1}]
result chain_count [expr {[llength $chains] == $expected_chains}] \
  "[llength $chains] chains for $clk_count clk flops, expected $expected_chains"
foreach chain $chains {
  lassign $chain index scan_in scan_out clock
  set problems {}
  set previous [[$block findBTerm $scan_in] getNet]
  foreach name $members($index) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      lappend problems "$name is no scan flop"
      continue
    }
    dict incr seen $name
    if {[regexp $sync_first_pattern $name]} {
      lappend problems "$name is a synchronizer first stage"
    }
    if {[clock_root [$inst findITerm CLK]] ne $clock} {
      lappend problems "$name is not on $clock"
    }
    if {[buffered_source [[$inst findITerm SI] getNet]] ne $previous} {
      lappend problems "$name SI is not on the previous link"
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set out_net [[$block findBTerm $scan_out] getNet]
  if {[buffered_source $out_net] ne $previous} {
    lappend problems "last flop does not reach $scan_out"
  }
  set length [llength $members($index)]
  result "chain $index" [expr {[llength $problems] == 0 && $length <= $chain_max_length && $length > 0}] \
    "$clock, $length flops, $scan_in to $scan_out [lrange $problems 0 2]"
}
set missing [llength [dict keys [dict filter $seen value 0]]]
set repeated [llength [dict keys [dict filter $seen script {name count} {expr {$count > 1}}]]]
result chain_cover [expr {$missing == 0 && $repeated == 0}] \
  "[dict size $seen] scan flops, $missing in no chain, $repeated in several"

puts "$failures checks failed"
exit [expr {$failures > 0}]
