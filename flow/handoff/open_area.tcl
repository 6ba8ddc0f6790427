# Parts of the box {x1 y1 x2 y2} that none of the blockers covers, as boxes. The area is cut into
# bands at every blocker edge, and a gap that continues one of the band below extends its box.
proc open_boxes {area blockers} {
  lassign $area left bottom right top
  set clipped {}
  set ys [list $bottom $top]
  foreach box $blockers {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $left)}]
    set y1 [expr {max($y1, $bottom)}]
    set x2 [expr {min($x2, $right)}]
    set y2 [expr {min($y2, $top)}]
    if {$x1 >= $x2 || $y1 >= $y2} continue
    lappend clipped [list $x1 $y1 $x2 $y2]
    lappend ys $y1 $y2
  }
  set ys [lsort -integer -unique $ys]

  set boxes {}
  set below {}
  foreach band_bottom [lrange $ys 0 end-1] band_top [lrange $ys 1 end] {
    set covered {}
    foreach box $clipped {
      lassign $box x1 y1 x2 y2
      if {$y1 <= $band_bottom && $y2 >= $band_top} {
        lappend covered [list $x1 $x2]
      }
    }
    set gaps {}
    set x $left
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend gaps [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $right} {
      lappend gaps [list $x $right]
    }
    set current {}
    foreach gap $gaps {
      if {[dict exists $below $gap]} {
        set index [dict get $below $gap]
        lset boxes $index 3 $band_top
      } else {
        set index [llength $boxes]
        lappend boxes [list [lindex $gap 0] $band_bottom [lindex $gap 1] $band_top]
      }
      dict set current $gap $index
    }
    set below $current
  }
  return $boxes
}

proc boxes_overlap {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

proc box_free {box blockers} {
  foreach blocker $blockers {
    if {[boxes_overlap $box $blocker]} {
      return 0
    }
  }
  return 1
}

# The TopMetal2 route from one die edge to the clock root pin at {x y}: a row from the west or east
# edge to the pin's column and down the column onto the pin, or the column alone from the south or
# north edge. Each box is the wire with the layer's spacing on both sides, and none may overlap a
# blocker. The shortest route is returned as {edge row_y length boxes}, or an empty list.
proc root_route {die pin_x pin_y width spacing blockers} {
  lassign $die left bottom right top
  set half [expr {$width / 2 + $spacing}]
  set rows [list $pin_y]
  foreach box $blockers {
    lappend rows [expr {[lindex $box 1] - $half}] [expr {[lindex $box 3] + $half}]
  }
  set best {}
  foreach row [lsort -integer -unique $rows] {
    if {$row - $half < $bottom || $row + $half > $top} continue
    set column [list [expr {$pin_x - $half}] [expr {min($row, $pin_y) - $half}] \
      [expr {$pin_x + $half}] [expr {max($row, $pin_y) + $half}]]
    foreach edge {west east} {
      set run [expr {$edge eq "west" ? [list $left [expr {$row - $half}] [expr {$pin_x + $half}] [expr {$row + $half}]] \
        : [list [expr {$pin_x - $half}] [expr {$row - $half}] $right [expr {$row + $half}]]}]
      set length [expr {($edge eq "west" ? $pin_x - $left : $right - $pin_x) + abs($row - $pin_y)}]
      if {($best eq "" || $length < [lindex $best 2]) && [box_free $run $blockers] && [box_free $column $blockers]} {
        set best [list $edge $row $length [list $run $column]]
      }
    }
  }
  foreach edge {south north} {
    set column [expr {$edge eq "south" ? [list [expr {$pin_x - $half}] $bottom [expr {$pin_x + $half}] [expr {$pin_y + $half}]] \
      : [list [expr {$pin_x - $half}] [expr {$pin_y - $half}] [expr {$pin_x + $half}] $top]}]
    set length [expr {$edge eq "south" ? $pin_y - $bottom : $top - $pin_y}]
    if {($best eq "" || $length < [lindex $best 2]) && [box_free $column $blockers]} {
      set best [list $edge $pin_y $length [list $column]]
    }
  }
  return $best
}
