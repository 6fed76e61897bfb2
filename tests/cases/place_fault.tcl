# Bad placed databases for the placed-design check, made from a copy of a placed level
#
#   FAULT=north_r0   bank 4 of the top turned to R0 where it stands, in the north row
#   FAULT=pin_edge   the pin FAULT_PIN moved straight across the die to the opposite edge
#   FAULT=die        the die grown by FAULT_GROW um at its east edge
#   FAULT=crowd      unplaced buffers added until cells and macros fill FAULT_UTILIZATION percent
#                    of the core
#   FAULT=macro_move the macros of master FAULT_MASTER moved FAULT_MOVE um east (west if negative)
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
  die {
    set die [$block getDieArea]
    set grow [expr {round($::env(FAULT_GROW) * $dbu)}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
    set die [$block getDieArea]
    puts [format "Fault: die grown to %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] \
      [expr {double([$die dy]) / $dbu}]]
  }
  crowd {
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set target [expr {$::env(FAULT_UTILIZATION) / 100.0 * $core_area}]
    set added 0
    while {$used < $target} {
      odb::dbInst_create $block $master crowd_$added
      set used [expr {$used + $area}]
      incr added
    }
    puts [format "Fault: %d buffers of %.3f um2 added, cells and macros on %.2f%% of the core" $added \
      [expr {$area / $dbu / $dbu}] [expr {100 * $used / $core_area}]]
  }
  macro_move {
    set move [expr {round($::env(FAULT_MOVE) * $dbu)}]
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(FAULT_MASTER)} continue
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $move}] $y
      $inst setPlacementStatus $status
      puts [format "Fault: %s moved from %.3f to %.3f um" [$inst getName] [expr {double($x) / $dbu}] \
        [expr {double($x + $move) / $dbu}]]
      incr moved
    }
    if {!$moved} {
      error "place_fault: no macro of master $::env(FAULT_MASTER)"
    }
  }
  default {
    error "place_fault: unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_OUT)
