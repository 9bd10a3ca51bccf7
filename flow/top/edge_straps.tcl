# Die-edge M9 straps of the top's grid
# pdngen clips the M9 straps at the die edges to narrow ones, which stand closer to their neighbour than
# the kit's deck allows for long M9 straps (M9.S.8). The grid step redraws them at once, so the routed top
# needs no later strap change.

proc fail {message} {
  puts "edge straps: FAIL $message"
  exit 1
}

# collect the V8 vias under each narrow strap
proc via_params_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL" || ![$via hasParams]} {
    return ""
  }
  set params [$via getViaParams]
  foreach value [list [$params getXOrigin] [$params getYOrigin] [$params getXBottomOffset] [$params getXTopOffset]] {
    if {$value != 0} {
      return ""
    }
  }
  return $params
}

# widen the gap of each die edge's pair of narrow M9 straps, keeping their outer edges and the V8 cuts
# below that fit them
proc redraw_edge_straps {} {
  global v8_cut_pitch m9_strap
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m9 [$tech findLayer M9]
  set v8 [$tech findLayer V8]
  set m8 [$tech findLayer M8]

  # The kit's deck measures M9.S.8 by edge length, so two long M9 straps must stand 1.0 um apart whatever
  # their width. The new gap keeps 20 nm over that.
  set edge_gap [expr {round(1.02 * $dbu)}]
  set min_enclosure [expr {round(0.020 * $dbu)}]
  set cut_size [expr {round(0.040 * $dbu)}]
  set cut_pitch [expr {round($v8_cut_pitch * $dbu)}]
  set regular_width [expr {round([dict get $m9_strap width] * $dbu)}]
  set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

  # find the narrow M9 straps of the supply nets
  set narrow {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        if {[$box getWireShapeType] ne "STRIPE"} continue
        if {[$box getDX] >= $regular_width} continue
        lappend narrow [list $net_name $swire $box [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  puts "edge straps: [llength $narrow] narrow M9 straps"
  foreach strap $narrow {
    lassign $strap net_name swire box x0 x1 y0 y1
    puts [format "  %s x %.3f to %.3f um, y %.3f to %.3f um" $net_name \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  if {[llength $narrow] != 4} {
    fail "expected two narrow straps at each die edge"
  }

  # pair the straps at each edge and move their inner edges apart
  # Each strap keeps its outer edge, so the clearance to the die edge stays as released.
  set new_straps {}
  foreach side {west east} {
    set pair {}
    foreach strap $narrow {
      set x0 [lindex $strap 3]
      if {($side eq "west") == ($x0 < $die_middle)} {
        lappend pair $strap
      }
    }
    set pair [lsort -integer -index 3 $pair]
    if {[llength $pair] != 2 || [lindex $pair 0 0] eq [lindex $pair 1 0]} {
      fail "the $side edge has no VDD and VSS pair of narrow straps"
    }
    set left_strap [lindex $pair 0]
    set right_strap [lindex $pair 1]
    set old_gap [expr {[lindex $right_strap 3] - [lindex $left_strap 4]}]
    set shift [expr {($edge_gap - $old_gap + 1) / 2}]
    lappend new_straps [concat $left_strap [list [lindex $left_strap 3] [expr {[lindex $left_strap 4] - $shift}]]]
    lappend new_straps [concat $right_strap [list [expr {[lindex $right_strap 3] + $shift}] [lindex $right_strap 4]]]
    puts [format "edge straps: %s edge gap %.3f um becomes %.3f um" $side [expr {$old_gap / double($dbu)}] \
      [expr {($old_gap + 2 * $shift) / double($dbu)}]]
  }

  set removed_vias 0
  set added_vias 0
  set new_via_masters {}
  foreach strap $new_straps {
    lassign $strap net_name swire box x0 x1 y0 y1 new_x0 new_x1
    set width [expr {$new_x1 - $new_x0}]
    set vias {}
    foreach via_box [$swire getWires] {
      if {![$via_box isVia]} continue
      set via [$via_box getBlockVia]
      if {$via eq "NULL" || [$via getTopLayer] ne $m9} continue
      if {[$via_box xMin] < $x0 || [$via_box xMax] > $x1} continue
      lappend vias $via_box
    }
    puts [format "edge straps: %s strap at %.3f um has %d V8 vias" $net_name [expr {$x0 / double($dbu)}] [llength $vias]]

    # replace each via by one whose cuts lie inside the new strap
    # A via keeps its rows and its M8 enclosure. Columns are dropped from the side that the strap gave up,
    # so every remaining cut stays over the M8 that it stood on.
    set replacements {}
    foreach via_box $vias {
      set params [via_params_of $via_box]
      if {$params eq ""} {
        fail "a V8 via at [$via_box xMin] [$via_box yMin] has no centred cut array"
      }
      lassign [$via_box getViaXY] via_x via_y
      set rows [$params getNumCutRows]
      set columns [$params getNumCutCols]
      set cut_span [expr {$cut_size + ($columns - 1) * $cut_pitch}]
      set first_cut [expr {$via_x - $cut_span / 2}]
      set kept {}
      for {set column 0} {$column < $columns} {incr column} {
        set left [expr {$first_cut + $column * $cut_pitch}]
        if {$left - $min_enclosure >= $new_x0 && $left + $cut_size + $min_enclosure <= $new_x1} {
          lappend kept $left
        }
      }
      if {[llength $kept] == 0} {
        fail "no cut of the via at [$via_box xMin] [$via_box yMin] fits the new strap"
      }
      set new_columns [llength $kept]
      set new_span [expr {$cut_size + ($new_columns - 1) * $cut_pitch}]
      set new_x [expr {[lindex $kept 0] + $new_span / 2}]
      set bottom_x [$params getXBottomEnclosure]
      set bottom_y [$params getYBottomEnclosure]
      set name [format "via8_9_edge_%d_%d_%d_%d" $rows $new_columns $bottom_x $bottom_y]
      if {![dict exists $new_via_masters $name]} {
        set master [odb::dbVia_create $block $name]
        set new_params [odb::dbViaParams]
        $new_params setBottomLayer $m8
        $new_params setCutLayer $v8
        $new_params setTopLayer $m9
        $new_params setXCutSize $cut_size
        $new_params setYCutSize $cut_size
        $new_params setXCutSpacing [expr {$cut_pitch - $cut_size}]
        $new_params setYCutSpacing [expr {$cut_pitch - $cut_size}]
        $new_params setXBottomEnclosure $bottom_x
        $new_params setYBottomEnclosure $bottom_y
        $new_params setXTopEnclosure $min_enclosure
        $new_params setYTopEnclosure $min_enclosure
        $new_params setNumCutRows $rows
        $new_params setNumCutCols $new_columns
        $master setViaParams $new_params
        $master setViaGenerateRule [$tech findViaGenerateRule M9_M8]
        dict set new_via_masters $name $master
      }
      lappend replacements [list [dict get $new_via_masters $name] $new_x $via_y]
    }

    # remove the narrow strap and its vias
    foreach via_box $vias {
      odb::dbSBox_destroy $via_box
      incr removed_vias
    }
    odb::dbSBox_destroy $box

    # draw the new strap and its vias
    odb::dbSBox_create $swire $m9 $new_x0 $y0 $new_x1 $y1 STRIPE
    foreach replacement $replacements {
      lassign $replacement master via_x via_y
      odb::dbSBox_create $swire $master $via_x $via_y STRIPE
      incr added_vias
    }
    puts [format "edge straps: %s strap now %.3f to %.3f um (%.3f um wide)" $net_name \
      [expr {$new_x0 / double($dbu)}] [expr {$new_x1 / double($dbu)}] [expr {$width / double($dbu)}]]

    # move the supply pin's shape onto the new strap
    set moved 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box getTechLayer] ne $m9} continue
        if {[$pin_box xMin] != $x0 || [$pin_box xMax] != $x1} continue
        set pin_y0 [$pin_box yMin]
        set pin_y1 [$pin_box yMax]
        odb::dbBox_destroy $pin_box
        odb::dbBox_create $bpin $m9 $new_x0 $pin_y0 $new_x1 $pin_y1
        incr moved
      }
    }
    if {$moved != 1} {
      fail "$net_name has $moved pin shapes on the strap at [expr {$x0 / double($dbu)}] um"
    }
  }
  puts "edge straps: removed $removed_vias V8 vias, added $added_vias"
}
