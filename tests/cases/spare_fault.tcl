# Bad copies of a level with spare groups, for the spare check
#
#   FAULT=missing      the cell FAULT_CELL removed
#   FAULT=extra        an extra NAND2 spare_g00_nand24 in group 00, tied and held like the others
#   FAULT=renamed      spare_g00_buf1 renamed g00_buf1
#   FAULT=output_load  an input of the logic moved from its net onto spare_g00_nand20's output
#   FAULT=untied       spare_g00_nand20/A disconnected
#   FAULT=clock_tie    spare_g00_dff0/CLK moved onto the tie net spare_g00_low0
#   FAULT=placed       spare_g00_inv0 set PLACED
#   FAULT=clock_swap   the clock gates of the two groups in FAULT_GROUPS trade clock nets
#   FAULT=grid_hole    every group within 20 um of the standard cell nearest the core's middle moved
#                      40 um along x
#   FAULT=set_hole     every group within FAULT_RADIUS um (10 unless given) of the centre register
#                      of the registers matching FAULT_SET, and at least the nearest one, moved
#                      40 um along x
#
# The router reads FAULT_IN and writes the bad database to FAULT_OUT.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_fault: no instance $name"
  }
  return $inst
}

# The database refuses to change what is dont_touch, so a fault lifts the hold on what it changes
# and puts it back afterwards.
proc lift {objects} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}

proc hold {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

# Groups by number, as lists of their cells
proc spare_groups {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_g(\d\d)_} [$inst getName] -> number]} {
      dict lappend groups [scan $number %d] $inst
    }
  }
  return $groups
}

proc centre {insts} {
  set boxes [lmap inst $insts { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# A group moved 40 um along x, towards the middle of the core
proc move_group {group insts} {
  set core [$::block getCoreArea]
  lassign [centre $insts] x y
  set shift [expr {round(40 * $::dbu)}]
  if {$x > ([$core xMin] + [$core xMax]) / 2} {
    set shift [expr {-$shift}]
  }
  foreach inst $insts {
    set status [$inst getPlacementStatus]
    set held [$inst isDoNotTouch]
    lassign [$inst getLocation] ix iy
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$ix + $shift}] $iy
    $inst setPlacementStatus $status
    $inst setDoNotTouch $held
  }
  puts [format "Fault: group %02d moved from %.2f %.2f by %.2f um along x" $group \
    [expr {$x / $::dbu}] [expr {$y / $::dbu}] [expr {double($shift) / $::dbu}]]
}

switch $::env(FAULT) {
  missing {
    set inst [inst $::env(FAULT_CELL)]
    set held [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isDoNotTouch]} continue
      set net
    }]
    lift [concat $inst $held]
    odb::dbInst_destroy $inst
    hold $held
    puts "Fault: $::env(FAULT_CELL) removed"
  }
  extra {
    set model [inst spare_g00_nand20]
    set inst [odb::dbInst_create $block [$model getMaster] spare_g00_nand24]
    foreach supply {VDD VSS} {
      [$inst findITerm $supply] connect [$block findNet $supply]
    }
    set tie [$block findNet spare_g00_low2]
    lift $tie
    foreach pin {A B} {
      [$inst findITerm $pin] connect $tie
    }
    hold $tie
    $inst setOrient [$model getOrient]
    $inst setLocation {*}[$model getLocation]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lassign [$model getLocation] x y
    puts [format "Fault: spare_g00_nand24 added on spare_g00_low2 at %.2f %.2f" [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]]
  }
  renamed {
    set inst [inst spare_g00_buf1]
    lift $inst
    $inst rename g00_buf1
    hold $inst
    puts "Fault: spare_g00_buf1 renamed [$inst getName]"
  }
  output_load {
    set spare [inst spare_g00_nand20]
    set load ""
    foreach inst [$block getInsts] {
      if {[string match spare_g* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          set load $iterm
          break
        }
      }
      if {$load ne ""} break
    }
    set from [[$load getNet] getName]
    $load disconnect
    set net [odb::dbNet_create $block eco_spare_y]
    lift $spare
    [$spare findITerm Y] connect $net
    hold $spare
    $load connect $net
    puts "Fault: [[$load getInst] getName]/[[$load getMTerm] getName] moved from $from to spare_g00_nand20/Y"
  }
  untied {
    set inst [inst spare_g00_nand20]
    set tie [[$inst findITerm A] getNet]
    lift [list $inst $tie]
    [$inst findITerm A] disconnect
    hold [list $inst $tie]
    puts "Fault: spare_g00_nand20/A disconnected"
  }
  clock_tie {
    set inst [inst spare_g00_dff0]
    set iterm [$inst findITerm CLK]
    set gated [$iterm getNet]
    set tie [$block findNet spare_g00_low0]
    set holds [lmap object [list $inst $gated] { $object isDoNotTouch }]
    lift [list $inst $gated $tie]
    $iterm disconnect
    $iterm connect $tie
    hold $tie
    foreach object [list $inst $gated] held $holds {
      $object setDoNotTouch $held
    }
    set from [$gated getName]
    puts "Fault: spare_g00_dff0/CLK moved from $from to spare_g00_low0"
  }
  placed {
    set inst [inst spare_g00_inv0]
    lift $inst
    $inst setPlacementStatus PLACED
    hold $inst
    puts "Fault: spare_g00_inv0 set PLACED"
  }
  clock_swap {
    lassign $::env(FAULT_GROUPS) first second
    set insts [lmap group [list $first $second] { inst spare_g${group}_icg }]
    set holds [lmap inst $insts { $inst isDoNotTouch }]
    set pins [lmap inst $insts { $inst findITerm CLK }]
    set nets [lmap pin $pins { $pin getNet }]
    lift $insts
    foreach pin $pins net [lreverse $nets] {
      $pin disconnect
      $pin connect $net
    }
    foreach inst $insts held $holds {
      $inst setDoNotTouch $held
    }
    puts "Fault: clock gates of groups $first and $second moved to [[lindex $nets 1] getName] and [[lindex $nets 0] getName]"
  }
  grid_hole {
    # The standard cell nearest the middle of the core, with every group within 20 um of it moved
    # away, stands at least 20 um from any group.
    set core [$block getCoreArea]
    set mx [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set my [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set target {}
    set best Inf
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_g* [$inst getName]]} continue
      if {[regexp {^(TAP|PHY|FILLER|DECAP)} [$inst getName]]} continue
      set box [$inst getBBox]
      set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $mx, ([$box yMin] + [$box yMax]) / 2.0 - $my)}]
      if {$distance < $best} {
        set best $distance
        set target $inst
      }
    }
    set box [$target getBBox]
    set tx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set ty [expr {([$box yMin] + [$box yMax]) / 2.0}]
    puts [format "Fault: groups within 20 um of %s at %.2f %.2f moved" [$target getName] [expr {$tx / $dbu}] [expr {$ty / $dbu}]]
    dict for {group insts} [spare_groups] {
      lassign [centre $insts] x y
      if {hypot($x - $tx, $y - $ty) <= 20 * $dbu} {
        move_group $group $insts
      }
    }
  }
  set_hole {
    # Centre register of the set, as the check finds it
    set points {}
    foreach inst [$block getInsts] {
      if {[string match spare_g* [$inst getName]] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
      if {![string match $::env(FAULT_SET) [$inst getName]]} continue
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set mx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set my [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set centre [lindex [lsort -real -index 0 [lmap point $points {
      list [expr {hypot([lindex $point 0] - $mx, [lindex $point 1] - $my)}] {*}$point }]] 0]
    lassign $centre -> cx cy
    set radius [expr {[info exists ::env(FAULT_RADIUS)] ? $::env(FAULT_RADIUS) : 10}]
    set near [lsort -real -index 0 [lmap {group insts} [spare_groups] {
      lassign [centre $insts] x y
      list [expr {hypot($x - $cx, $y - $cy) / $dbu}] $group $insts
    }]]
    puts [format "Fault: %d registers of %s, centre register at %.2f %.2f" [llength $points] $::env(FAULT_SET) \
      [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    foreach entry $near {
      lassign $entry distance group insts
      if {$distance > $radius && $entry ne [lindex $near 0]} break
      move_group $group $insts
    }
  }
  default {
    error "spare_fault: unknown fault $::env(FAULT)"
  }
}
write_db $::env(FAULT_OUT)
