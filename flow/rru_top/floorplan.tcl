# Top floorplan: scan swap, bank rows, and the guide regions for the column and port registers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flow_dir [file dirname [info script]]

source [file join $flow_dir .. common scan_swap.tcl]
source [file join $flow_dir banks.tcl]

# Shift that puts the first signal pin on a layer of this direction onto the top's tracks
proc track_shift {inst direction} {
  set block [$inst getBlock]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction} continue
        set grid [$block findTrackGrid $layer]
        set box [$iterm getBBox]
        if {$direction eq "VERTICAL"} {
          lassign [$grid getGridPatternX 0] origin count step
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          lassign [$grid getGridPatternY 0] origin count step
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set shift [expr {($origin - $centre) % $step}]
        if {$shift > $step / 2} {
          set shift [expr {$shift - $step}]
        }
        return $shift
      }
    }
  }
  return 0
}

# Bank rows
# Banks 0 to 3 form the south row from west to east at R0, and banks 4 to 7 the north row at
# R180 with bank 4 above bank 0, so that each bank's spine edge (north in its own frame) faces
# the spine. Each bank is then moved by less than a track pitch so that its pins lie on the top's
# routing tracks, which R180 would otherwise break.
set bank [$db findMaster rru_bank]
set bank_width [$bank getWidth]
set bank_height [$bank getHeight]
set pitch [expr {$bank_width + round($::env(BANK_CHANNEL) * $dbu)}]
set west [expr {round($::env(DIE_EDGE_X) * $dbu)}]
set south_y [expr {round($::env(DIE_EDGE_Y) * $dbu)}]
set north_y [expr {$south_y + $bank_height + round($::env(SPINE_HEIGHT) * $dbu)}]

for {set index 0} {$index < 8} {incr index} {
  set inst [bank_instance $index]
  set x [expr {$west + ($index % 4) * $pitch}]
  if {$index < 4} {
    set y $south_y
    $inst setOrient R0
  } else {
    set y $north_y
    $inst setOrient R180
  }
  $inst setLocation $x $y
  set x [expr {$x + [track_shift $inst VERTICAL]}]
  set y [expr {$y + [track_shift $inst HORIZONTAL]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %s at (%.3f, %.3f) %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

# Registers on a net, through buffers, inverters and at most a given number of other gates
# Forward follows the net to its loads and backward to its drivers. The walk stops at a register,
# a port or a bank.
proc net_registers {net forward {gates 0}} {
  set frontier [list [list $net 0]]
  set found {}
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier step]
    lassign $step net level
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend found $inst
        continue
      }
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq ""} continue
      set next_level $level
      if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        incr next_level
      }
      if {$next_level > $gates} continue
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend frontier [list [$next getNet] $next_level]
        }
      }
    }
  }
  return $found
}

# Guide regions
# A group of registers gets a region that steers global placement. The detailed placer would keep
# every other cell out of a grouped region, which would empty most of the spine, so the groups
# guide global placement only and are released after it (release_regions.tcl).
proc guide_region {name x0 y0 x1 y1 registers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach register [lsort -unique $registers] {
    if {[$register getGroup] eq "NULL"} {
      $group addInst $register
    }
  }
  puts [format "Floorplan: %s region (%.3f, %.3f) to (%.3f, %.3f), %d registers" $name \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [llength [$group getInsts]]]
}

set spine_bottom [[[bank_instance 0] getBBox] yMax]
set spine_top [[[bank_instance 4] getBBox] yMin]

# Column registers
# Each bank pair (bank c below, bank c+4 above) gets the spine above it, and its column registers
# (those that drive or capture only that pair's pins) go there. Registers that serve several
# columns, such as the update broadcast, stay free.
set columns {}
for {set index 0} {$index < 8} {incr index} {
  set inst [bank_instance $index]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    foreach register [net_registers [$iterm getNet] [$iterm isOutputSignal]] {
      dict set columns $register [expr {$index % 4}] 1
    }
  }
}
for {set column 0} {$column < 4} {incr column} {
  set box [[bank_instance $column] getBBox]
  set registers {}
  dict for {register served} $columns {
    if {[dict keys $served] eq $column} {
      lappend registers $register
    }
  }
  guide_region column_$column [$box xMin] $spine_bottom [$box xMax] $spine_top $registers
}

# Port registers
# Every lookup and staging port is registered at its edge, some behind an enable or reset gate.
# The west and east port registers are held to the last 20 um of the spine on their side, so that
# timing-driven placement does not pull them towards the hash logic and lengthen the wire from
# the pin.
set depth [expr {round(20 * $dbu)}]
set west_registers {}
set east_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {[string match lkup_* $name]} {
    lappend west_registers {*}[net_registers [$bterm getNet] $input 2]
  } elseif {[regexp {^(upd|rdc|rls)_} $name]} {
    lappend east_registers {*}[net_registers [$bterm getNet] $input 2]
  }
}
set core [$block getCoreArea]
guide_region west_ports [$core xMin] $spine_bottom [expr {[$core xMin] + $depth}] $spine_top $west_registers
guide_region east_ports [expr {[$core xMax] - $depth}] $spine_bottom [$core xMax] $spine_top $east_registers
