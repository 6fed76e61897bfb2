# H-tree points of clk, found from the clk pin and the bank clock pins

source [file join [file dirname [info script]] banks.tcl]

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Points in database units: the root above the clk pin, the centre of the spine above it, one
# half point for each pair of columns, and one column point between the clock pins of each bank
# pair (bank c below, bank c+4 above). The tree is symmetric only if the clk pin stands midway
# between columns 1 and 2, which the pin script arranges.
proc clock_points {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]

  set spine_bottom [[[bank_instance 0] getBBox] yMax]
  set spine_top [[[bank_instance 4] getBBox] yMin]
  set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

  set points {}
  for {set column 0} {$column < 4} {incr column} {
    lassign [box_centre [[[bank_instance $column] findITerm clk] getBBox]] south_x
    lassign [box_centre [[[bank_instance [expr {$column + 4}]] findITerm clk] getBBox]] north_x
    dict set points column_$column [list [expr {($south_x + $north_x) / 2}] $spine_middle]
  }
  foreach half {0 1} {
    lassign [dict get $points column_[expr {2 * $half}]] west_x
    lassign [dict get $points column_[expr {2 * $half + 1}]] east_x
    dict set points half_$half [list [expr {($west_x + $east_x) / 2}] $spine_middle]
  }
  lassign [box_centre [[$block findBTerm clk] getBBox]] pin_x
  dict set points centre [list $pin_x $spine_middle]
  set core_bottom [[$block getCoreArea] yMin]
  dict set points root [list $pin_x [expr {$core_bottom + 2 * $row_height}]]
  return $points
}

# Site kept free for the buffers at a point: one row, 6 um wide, centred on the point's x, in
# the row nearest the point that no tap cell crosses. The box that comes back is reserved by
# clock_sites.tcl and found again by clock_tree.tcl.
proc clock_site {point} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half_width [expr {round(3.0 * $dbu)}]
  lassign $point x y
  set x0 [expr {$x - $half_width}]
  set x1 [expr {$x + $half_width}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] [$box yMin] [$box yMax]]
    }
  }
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row distance y0 y1
    set free 1
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $x0 $y0 $x1 $y1]
    }
  }
  error "clock_site: no free row near ($x, $y)"
}
