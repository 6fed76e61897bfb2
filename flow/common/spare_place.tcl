# Spare cells: groups of one fixed mix, placed after global placement for later metal-only changes
#
# Runs as the hook after global placement. The level's guide regions are released first
# (SPARE_BEFORE_TCL). The level's places file (SPARE_PLACES_TCL) defines spare_places, which
# finds by query where the named logic landed and returns a list of {name clock x y} in microns;
# each place gets its own group there. A distance grid of SPARE_GRID microns (0: none) then
# covers the rows that remain, so that no row site is farther than SPARE_REACH microns from a
# group. SPARE_GROUP_LIMIT, when set, stops after that many groups (the first try with one).
#
# Each group is placed on free sites in consecutive rows near its point, FIRM, so that the
# detailed placer, repair and the tree builder work around it. Its clock gate takes the clock
# net of its place (the tree builder then hangs it on the nearest leaf), with both enables tied
# low, and clocks the group's two flops. Every input is tied low, at most SPARE_TIE_FANOUT
# inputs to a tie cell, and every output is left open. Cells and nets are named
# spare_g<NN>_<cell>. The flops and the clock gate stay free of dont_touch until the tree stands
# (spare_cts_post.tcl), since the tree builder reconnects their clock pins; every other spare
# cell and each tie net is dont_touch from here on.

source $::env(SPARE_BEFORE_TCL)
source $::env(SPARE_PLACES_TCL)

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

# The mix of one group: name, cell, count
set ::spare_mix {
  icg   ICGx1_ASAP7_75t_L   1
  dff   SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2  NOR2x1_ASAP7_75t_L  4
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  2
  inv   INVx1_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   2
}
set ::spare_tie_master TIELOx1_ASAP7_75t_L
set ::spare_row_span [expr {round($::env(SPARE_ROW_SPAN) * $::spare_dbu)}]

# Row obstacles
# Every fixed or firm instance, and every blockage (the hold room and channels among them),
# keeps spare cells out. Intervals are kept per row origin y.
proc spare_rows {} {
  set rows {}
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return [lsort -integer -index 1 $rows]
}

proc spare_add_obstacle {x0 y0 x1 y1} {
  foreach row $::spare_row_list {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry1 <= $y0 || $ry0 >= $y1 || $rx1 <= $x0 || $rx0 >= $x1} continue
    dict lappend ::spare_obstacles $ry0 [list $x0 $x1]
  }
}

proc spare_collect_obstacles {} {
  set ::spare_obstacles {}
  foreach inst [$::spare_block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    spare_add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach blockage [$::spare_block getBlockages] {
    set box [$blockage getBBox]
    spare_add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Pin fronts
# A macro's signal pins open into a channel or strip that already carries the bank's densest
# routing, and a first layout with groups in the regfile channel left a spacing violation at a
# regfile pin. A band of SPARE_PIN_CLEARANCE um in front of each macro's pin edge therefore takes
# no group. The pin edge is the one nearest to the mean of the macro's signal pins.
proc spare_pin_fronts {clearance} {
  set reach [expr {round($clearance * $::spare_dbu)}]
  foreach inst [$::spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sx 0.0
    set sy 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set sx [expr {$sx + ([$pin xMin] + [$pin xMax]) / 2.0}]
      set sy [expr {$sy + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr pins
    }
    if {!$pins} continue
    set box [$inst getBBox]
    set cx [expr {$sx / $pins}]
    set cy [expr {$sy / $pins}]
    set edges [list west [expr {$cx - [$box xMin]}] east [expr {[$box xMax] - $cx}] \
      south [expr {$cy - [$box yMin]}] north [expr {[$box yMax] - $cy}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    switch $edge {
      west {spare_add_obstacle [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]}
      east {spare_add_obstacle [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]}
      south {spare_add_obstacle [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]}
      north {spare_add_obstacle [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]}
    }
    puts [format "Spare pin front: %s, %s edge, %.1f um kept free" [$inst getName] $edge $clearance]
  }
}

proc spare_free {ry x0 x1} {
  if {![dict exists $::spare_obstacles $ry]} {
    return 1
  }
  foreach interval [dict get $::spare_obstacles $ry] {
    lassign $interval o0 o1
    if {$x0 < $o1 && $x1 > $o0} {
      return 0
    }
  }
  return 1
}

# The free segment of a row nearest to x, at most reach away, or {}
proc spare_segment {row x width reach} {
  lassign $row rx0 ry0 rx1 ry1 orient site
  set start [expr {$rx0 + (($x - $width / 2 - $rx0) / $site) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach sign {1 -1} {
      set x0 [expr {$start + $sign * $step * $site}]
      if {$x0 < $rx0 || $x0 + $width > $rx1} continue
      if {[spare_free $ry0 $x0 [expr {$x0 + $width}]]} {
        return $x0
      }
    }
  }
  return {}
}

# Rows ordered by their distance from y, among those that span x within reach
proc spare_rows_near {x y reach} {
  set near {}
  foreach row $::spare_row_list {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx1 < $x - $reach || $rx0 > $x + $reach} continue
    lappend near [list [expr {abs(($ry0 + $ry1) / 2 - $y)}] $row]
  }
  return [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
}

proc spare_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_place: no cell $master_name"
  }
  set inst [odb::dbInst_create $::spare_block $master $name]
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$::spare_block findNet $supply]
  }
  return $inst
}

# Cells of a group in placement order, as {name master}
proc spare_cells {group} {
  set cells {}
  set inputs 0
  foreach {kind master_name count} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set name [format "spare_g%02d_%s" $group $kind]
      if {$count > 1} {
        append name $index
      }
      lappend cells [list $name $master_name]
    }
  }
  return $cells
}

# One group at a point: cells created, tied, clocked and placed FIRM
proc spare_group {group place clock_net x y} {
  set insts {}
  foreach cell [spare_cells $group] {
    lassign $cell name master_name
    lappend insts [spare_inst $name $master_name]
  }

  # Inputs: every signal input but the clock pins, tied low in turns of SPARE_TIE_FANOUT
  set tie_inputs {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} continue
      lappend tie_inputs $iterm
    }
  }
  set fanout $::env(SPARE_TIE_FANOUT)
  set ties [expr {([llength $tie_inputs] + $fanout - 1) / $fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set tie_inst [spare_inst [format "spare_g%02d_tielo%d" $group $tie] $::spare_tie_master]
    set net [odb::dbNet_create $::spare_block [format "spare_g%02d_low%d" $group $tie]]
    [$tie_inst findITerm L] connect $net
    foreach iterm [lrange $tie_inputs [expr {$tie * $fanout}] [expr {($tie + 1) * $fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend insts $tie_inst
  }

  # Clock: the gate on the place's clock net, the flops on the gate
  set icg [$::spare_block findInst [format "spare_g%02d_icg" $group]]
  [$icg findITerm CLK] connect $clock_net
  set gated [odb::dbNet_create $::spare_block [format "spare_g%02d_gclk" $group]]
  $gated setSigType CLOCK
  [$icg findITerm GCLK] connect $gated
  foreach inst $insts {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm CLK] connect $gated
    }
  }

  # Placement: the cells split into chunks of at most the row span, one chunk a row, in
  # consecutive rows from the first row near the point where every chunk finds room
  set chunks {}
  set chunk {}
  set width 0
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {[llength $chunk] && $width + $cell_width > $::spare_row_span} {
      lappend chunks [list $chunk $width]
      set chunk {}
      set width 0
    }
    lappend chunk $inst
    incr width $cell_width
  }
  lappend chunks [list $chunk $width]

  set reach [expr {8 * $::spare_dbu}]
  set found {}
  foreach anchor [spare_rows_near $x $y [expr {20 * $::spare_dbu}]] {
    set row_y [lindex $anchor 1]
    set height [expr {[lindex $anchor 3] - $row_y}]
    set found {}
    foreach item $chunks {
      lassign $item chunk width
      set spot {}
      foreach row $::spare_row_list {
        if {[lindex $row 1] != $row_y} continue
        set x0 [spare_segment $row $x $width $reach]
        if {$x0 ne ""} {
          set spot [list $row $x0]
          break
        }
      }
      if {$spot eq ""} break
      lappend found [concat $spot [list $chunk]]
      incr row_y $height
    }
    if {[llength $found] == [llength $chunks]} break
  }
  if {[llength $found] != [llength $chunks]} {
    error [format "spare_place: group %d (%s) found no room in %d consecutive rows near %.2f %.2f" $group $place \
      [llength $chunks] [expr {double($x) / $::spare_dbu}] [expr {double($y) / $::spare_dbu}]]
  }
  foreach spot $found {
    lassign $spot row x0 chunk
    lassign $row rx0 ry0 rx1 ry1 orient
    foreach inst $chunk {
      $inst setOrient $orient
      $inst setLocation $x0 $ry0
      $inst setPlacementStatus FIRM
      set x1 [expr {$x0 + [[$inst getMaster] getWidth]}]
      spare_add_obstacle $x0 $ry0 $x1 $ry1
      set x0 $x1
    }
  }

  # Everything but the clock pins' owners is held from here on
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
      $inst setDoNotTouch 1
    }
  }

  # The group's centre, for the grid
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lappend ::spare_centres [list $cx $cy [$clock_net getName]]
  puts [format "Spare group %02d (%s, %s): %d cells at %.2f %.2f" $group $place [$clock_net getName] \
    [llength $insts] [expr {double($cx) / $::spare_dbu}] [expr {double($cy) / $::spare_dbu}]]
}

# Queries for the places files
proc spare_is_register {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

# Registers whose instance names match a pattern
proc spare_registers {pattern} {
  set found {}
  foreach inst [$::spare_block getInsts] {
    if {[spare_is_register $inst] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Registers whose instance names begin with a prefix, taken literally (escapes and all)
proc spare_registers_under {prefix} {
  set found {}
  foreach inst [$::spare_block getInsts] {
    if {[spare_is_register $inst] && [string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

# Registers at ports matching a pattern: those that an input reaches, or that drive an output,
# through at most three gates
proc spare_port_registers {pattern {side ""}} {
  set found {}
  set die [$::spare_block getDieArea]
  foreach bterm [$::spare_block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    if {$side ne "" && [spare_port_side $bterm $die] ne $side} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set output [$iterm isOutputSignal]
          if {[$bterm getIoType] eq "INPUT" && $output} continue
          if {[$bterm getIoType] ne "INPUT" && !$output} continue
          if {[[$inst getMaster] isBlock]} continue
          if {[spare_is_register $inst]} {
            if {$inst ni $found} {lappend found $inst}
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getSigType] in {POWER GROUND}} continue
            if {[$other isOutputSignal] == $output} continue
            if {[$other getNet] ne "NULL"} {lappend next [$other getNet]}
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

# The die edge that a port's pin stands on: west, east, south or north
proc spare_port_side {bterm die} {
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  set nearest 0
  foreach {name distance} $distances {
    if {$side eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

# Centre of a register set, in microns: the register nearest to the set's mean position, so that
# a set split over two places still gets a point where its registers are
proc spare_centre {insts} {
  if {![llength $insts]} {
    error "spare_place: a named place has no registers"
  }
  set points {}
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend points [list $x $y]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set mx [expr {$sx / [llength $insts]}]
  set my [expr {$sy / [llength $insts]}]
  set best {}
  foreach point $points {
    lassign $point x y
    set distance [expr {hypot($x - $mx, $y - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lassign $best x y
  return [list [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}]]
}

proc spare_nearest {x y} {
  set best -1
  foreach centre $::spare_centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Row sites sampled every 1.08 um in every row, for the grid and its cover
proc spare_samples {} {
  set step [expr {round(1.08 * $::spare_dbu)}]
  set samples {}
  foreach row $::spare_row_list {
    lassign $row rx0 ry0 rx1 ry1
    set y [expr {($ry0 + $ry1) / 2}]
    for {set x [expr {$rx0 + $step / 2}]} {$x < $rx1} {incr x $step} {
      lappend samples [list $x $y]
    }
  }
  return $samples
}

set ::spare_row_list [spare_rows]
spare_collect_obstacles
if {$::env(SPARE_PIN_CLEARANCE) > 0} {
  spare_pin_fronts $::env(SPARE_PIN_CLEARANCE)
}
set ::spare_centres {}
set limit [expr {[info exists ::env(SPARE_GROUP_LIMIT)] ? $::env(SPARE_GROUP_LIMIT) : 1000000}]
set group 0

# Named places
set places [spare_places]
foreach place $places {
  if {$group >= $limit} break
  lassign $place name clock x y
  spare_group $group $name [$::spare_block findNet $clock] [expr {round($x * $::spare_dbu)}] \
    [expr {round($y * $::spare_dbu)}]
  incr group
}

# Distance grid over the rows
if {$::env(SPARE_GRID) > 0 && $group < $limit} {
  set pitch [expr {round($::env(SPARE_GRID) * $::spare_dbu)}]
  set reach [expr {$::env(SPARE_REACH) * $::spare_dbu}]
  set samples [spare_samples]
  set core [$::spare_block getCoreArea]
  set clock_net [$::spare_block findNet $::env(SPARE_GRID_CLOCK)]
  for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
    for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
      if {$group >= $limit} break
      # The sample of this grid square nearest its point, if the square holds rows
      set best {}
      set best_distance 0
      foreach sample $samples {
        lassign $sample sx sy
        if {abs($sx - $gx) > $pitch / 2 || abs($sy - $gy) > $pitch / 2} continue
        set distance [expr {hypot($sx - $gx, $sy - $gy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $sample
          set best_distance $distance
        }
      }
      if {$best eq ""} continue
      lassign $best sx sy
      # A named place's group close by serves the square
      if {[llength $::spare_centres] && [spare_nearest $sx $sy] < $pitch / 3} continue
      # With SPARE_GRID_SKIP_SERVED, so does a square whose every row site is already within reach
      if {[info exists ::env(SPARE_GRID_SKIP_SERVED)] && $::env(SPARE_GRID_SKIP_SERVED)} {
        set served 1
        foreach sample $samples {
          lassign $sample tx ty
          if {abs($tx - $gx) > $pitch / 2 || abs($ty - $gy) > $pitch / 2} continue
          if {[spare_nearest $tx $ty] > $reach} {
            set served 0
            break
          }
        }
        if {$served} continue
      }
      spare_group $group grid $clock_net $sx $sy
      incr group
    }
  }
  # Cover: any row site still beyond reach gets a group of its own, farthest first
  while {$group < $limit} {
    set worst {}
    set worst_distance 0
    foreach sample $samples {
      lassign $sample sx sy
      set distance [spare_nearest $sx $sy]
      if {$distance > $worst_distance} {
        set worst $sample
        set worst_distance $distance
      }
    }
    if {$worst_distance <= $reach} break
    lassign $worst sx sy
    spare_group $group cover $clock_net $sx $sy
    incr group
    if {[spare_nearest $sx $sy] > $reach} {
      error [format "spare_place: no room for a group within %.1f um of the row site at %.2f %.2f" \
        $::env(SPARE_REACH) [expr {double($sx) / $::spare_dbu}] [expr {double($sy) / $::spare_dbu}]]
    }
  }
  set farthest 0
  foreach sample $samples {
    lassign $sample sx sy
    set farthest [expr {max($farthest, [spare_nearest $sx $sy])}]
  }
  puts [format "Spare grid: farthest row site %.2f um from a group" [expr {$farthest / $::spare_dbu}]]
}

# Sizing cover
# A fix of the size that the groups are sized for takes three groups, and one more stays spare, so
# each place named in SPARE_SIZING_SETS gets groups of its own until SPARE_SIZING_GROUPS groups on
# its clock stand within SPARE_SIZING_REACH um of its point.
set sizing_count $::env(SPARE_SIZING_GROUPS)
set sizing_reach [expr {$::env(SPARE_SIZING_REACH) * $::spare_dbu}]
foreach place $places {
  lassign $place name clock x y
  if {$name ni $::env(SPARE_SIZING_SETS)} continue
  set px [expr {round($x * $::spare_dbu)}]
  set py [expr {round($y * $::spare_dbu)}]
  while {$group < $limit} {
    set within 0
    foreach centre $::spare_centres {
      lassign $centre cx cy group_clock
      if {$group_clock eq $clock && hypot($cx - $px, $cy - $py) <= $sizing_reach} {
        incr within
      }
    }
    if {$within >= $sizing_count} break
    spare_group $group "$name sizing" [$::spare_block findNet $clock] $px $py
    incr group
    lassign [lindex $::spare_centres end] cx cy
    if {hypot($cx - $px, $cy - $py) > $sizing_reach} {
      error [format "spare_place: no room for a group within %.1f um of %s" $::env(SPARE_SIZING_REACH) $name]
    }
  }
}
# Count
# With SPARE_GROUP_COUNT, groups are added at the row site farthest from any group until the
# count is reached, so that a level keeps a given number of groups when its grid needs fewer.
if {[info exists ::env(SPARE_GROUP_COUNT)] && $::env(SPARE_GROUP_COUNT) ne ""} {
  if {$group > $::env(SPARE_GROUP_COUNT)} {
    error "spare_place: $group groups placed, more than SPARE_GROUP_COUNT $::env(SPARE_GROUP_COUNT)"
  }
  set clock_net [$::spare_block findNet $::env(SPARE_GRID_CLOCK)]
  set samples [spare_samples]
  while {$group < $::env(SPARE_GROUP_COUNT)} {
    set worst {}
    set worst_distance -1
    foreach sample $samples {
      lassign $sample sx sy
      set distance [spare_nearest $sx $sy]
      if {$distance > $worst_distance} {
        set worst $sample
        set worst_distance $distance
      }
    }
    lassign $worst sx sy
    spare_group $group fill $clock_net $sx $sy
    incr group
  }
}
puts "Spare groups: $group"
