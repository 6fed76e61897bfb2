# Macro clocks, constraints against the built tree, and timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc signal_terms {inst direction} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] ne $direction} continue
    set iterm
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port at the root of a tree cell's input, or "" when the way up passes anything but
# buffers and inverters (a clock gate, say)
proc tree_root {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[lindex [signal_terms $inst INPUT] 0] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

# Leaf cells of each tree
# A leaf drives register clock pins, and buffers and inverters alone lead up to its port.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set leaf [$driver getInst]
  if {[dict exists $leaves [$leaf getName]]} continue
  set root [tree_root $leaf]
  if {$root ne ""} {
    dict set leaves [$leaf getName] $root
  }
}

# Macro clock pins onto the register tree
# Each pin gets a copy of the nearest leaf of its clock, fed from the leaf's own input, so that
# the macro is clocked with the flops around it rather than ahead of them.
foreach detached $::detached_clock_pins {
  lassign $detached inst_name pin_name port_name
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm $pin_name]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set nearest_distance 0
  dict for {leaf_name root} $leaves {
    if {$root ne $port_name} continue
    lassign [[$block findInst $leaf_name] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf_name
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts_post: no leaf of the $port_name tree for $inst_name/$pin_name"
  }

  set leaf [$block findInst $nearest]
  regsub -all {[^A-Za-z0-9]+} $inst_name _ plain_name
  set copy_name [format "clock_copy_%s_%s" [string trim $plain_name _] $pin_name]
  set copy [odb::dbInst_create $block [$leaf getMaster] $copy_name]
  [lindex [signal_terms $copy INPUT] 0] connect [[lindex [signal_terms $leaf INPUT] 0] getNet]
  set net [odb::dbNet_create $block "${copy_name}_out"]
  $net setSigType CLOCK
  [lindex [signal_terms $copy OUTPUT] 0] connect $net
  $pin connect $net
  foreach supply {VDD VSS} {
    [$copy findITerm $supply] connect [$block findNet $supply]
  }

  set macro_box [$macro getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [$macro_box xMax]
  } else {
    set x [expr {[$macro_box xMin] - [[$copy getMaster] getWidth]}]
  }
  # Placed against the macro edge, and the legalizer moves it into the nearest row
  $copy setLocation $x $pin_y
  $copy setPlacementStatus PLACED
  puts [format "Macro clock: %s/%s on a copy of %s, %.1f um away" $inst_name $pin_name $nearest \
    [expr {double($nearest_distance) / $dbu}]]
}

# Constraints against the built tree
# Port budgets count from the mean clock arrival at the port registers, which the constraints
# can find only now. The delays set before the tree go first, since the new ones name a
# reference pin and would stand beside them.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
source $::env(REPAIR_TCL)
report_repair "after the tree"
repair_setup_and_hold
detailed_placement
estimate_parasitics -placement
report_repair "after repair"
