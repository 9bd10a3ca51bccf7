# Row spans without a neighbouring row

# list the row spans that have no row above or below, as boxes
# OA332x1 draws a dummy gate 1.5 nm short at one edge, which only a cell in the next row extends. Where that
# row is missing, the kit's deck reads a gate pitch of 108 nm there (GATE.S.1), so the ECO keeps its cells out.
proc open_row_spans {block} {
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set open_spans {}
  dict for {y spans} $row_spans {
    foreach next [list [expr {$y - $row_height}] [expr {$y + $row_height}]] {
      set cover [expr {[dict exists $row_spans $next] ? [dict get $row_spans $next] : {}}]
      foreach span $spans {
        set pieces [list $span]
        foreach covered $cover {
          lassign $covered cover_left cover_right
          set remaining {}
          foreach piece $pieces {
            lassign $piece left right
            if {$cover_right <= $left || $cover_left >= $right} {
              lappend remaining $piece
              continue
            }
            if {$cover_left > $left} {
              lappend remaining [list $left $cover_left]
            }
            if {$cover_right < $right} {
              lappend remaining [list $cover_right $right]
            }
          }
          set pieces $remaining
        }
        foreach piece $pieces {
          lappend open_spans [list [lindex $piece 0] $y [lindex $piece 1] [expr {$y + $row_height}]]
        }
      }
    }
  }
  return $open_spans
}

# count the cells that overlap any of the spans
proc cells_in_spans {insts spans} {
  set inside 0
  foreach inst $insts {
    set box [$inst getBBox]
    foreach span $spans {
      lassign $span left bottom right top
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        incr inside
        break
      }
    }
  }
  return $inside
}
