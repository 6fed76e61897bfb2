# Bad placed databases for the placed-design check, made from a copy of a placed level
#
#   FAULT=north_r0   bank 4 of the top turned to R0 where it stands, in the north row
#   FAULT=pin_edge   the pin FAULT_PIN moved straight across the die to the opposite edge
#
# The router reads FAULT_IN and writes the bad database to FAULT_OUT.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  north_r0 {
    source [file join [file dirname [info script]] .. .. flow rru_top banks.tcl]
    set inst [bank_instance 4]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set before [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts [format "Fault: %s at (%.3f, %.3f) um turned from %s to %s" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $before [$inst getOrient]]
  }
  pin_edge {
    set bterm [$block findBTerm $::env(FAULT_PIN)]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set die [$block getDieArea]
    set x [$box xMin]
    set y [$box yMin]
    if {[$box xMin] <= [$die xMin]} {
      set x [expr {[$die xMax] - [$box dx]}]
    } elseif {[$box xMax] >= [$die xMax]} {
      set x [$die xMin]
    } elseif {[$box yMin] <= [$die yMin]} {
      set y [expr {[$die yMax] - [$box dy]}]
    } else {
      set y [$die yMin]
    }
    set width [$box dx]
    set height [$box dy]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
    $bpin setPlacementStatus PLACED
    puts [format "Fault: pin %s moved to (%.3f, %.3f) um on %s" [$bterm getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$layer getName]]
  }
  default {
    error "place_fault: unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_OUT)
