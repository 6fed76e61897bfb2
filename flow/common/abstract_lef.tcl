# LEF abstract of the finished block for the level above
#
# Every layer that the block uses is blocked over the whole die, and only the pins stay open: the
# signal pins on the edges and the supply straps where the level above lands its vias (M5 in the
# bank, M9 at the top).
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set design [$block getName]
if {[info exists ::env(VIEW_FILE)]} {
  set lef_file $::env(VIEW_FILE)
} else {
  set lef_file $::env(VIEW_DIR)/$design.lef
}

# Supply pins on the supply layer only
# The flow also gives the supply nets pin shapes where rails and straps of lower layers meet the
# die edge (M1, M2 and M8 at the top). A router at the next level would connect to any of them,
# so they are taken out of this session's copy of the block before the abstract is written, and
# their layers stay blocked. The supply layer is the highest layer that carries a supply pin.
set supply_terms [lmap term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  set term
}]
set supply_layer ""
set top_level -1
foreach term $supply_terms {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set supply_layer [$layer getName]
      }
    }
  }
}
if {$supply_layer eq ""} {
  error "$design has no supply pin shapes"
}
set removed 0
foreach term $supply_terms {
  foreach pin [$term getBPins] {
    set kept {}
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $supply_layer} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr removed
      }
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    if {[llength $kept]} {
      set pin [odb::dbBPin_create $term]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus $status
    }
  }
}
puts "Supply pins on $supply_layer; $removed shapes on other layers left out of the abstract"

write_abstract_lef -bloat_occupied_layers $lef_file
