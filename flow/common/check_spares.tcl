# Checks of the spare groups in a placed or routed level
# Each check prints a line that starts with "Check", and any miss makes the exit status 1.

set failures 0

proc check {name ok detail} {
  if {$ok} {
    puts "Check ok: $name ($detail)"
  } else {
    puts "Check failed: $name ($detail)"
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc examples {names} {
  set text [join [lrange $names 0 2] {, }]
  if {[llength $names] > 3} {
    append text ", ..."
  }
  return $text
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(SPARE_LEVEL)
set stage $::env(SPARE_STAGE)
set reach $::env(SPARE_REACH)
if {$level ni {bank top} || $stage ni {placed routed}} {
  error "check_spares: SPARE_LEVEL '$level' must be bank or top, SPARE_STAGE '$stage' placed or routed"
}

# Mix of one group
# The legal cell names of a group map to their masters. A kind of one cell has no index.
set mix {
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
set tie_master TIELOx1_ASAP7_75t_L
set tie_limit 3
set tie_fanout 16
set legal {}
set required {}
foreach {kind master count} $mix {
  for {set index 0} {$index < $count} {incr index} {
    set cell [expr {$count > 1 ? "$kind$index" : $kind}]
    dict set legal $cell $master
    lappend required $cell
  }
}
for {set index 0} {$index < $tie_limit} {incr index} {
  dict set legal tielo$index $tie_master
}

# Spare instances and nets by group
# Only names that start with spare_g are spares, since the top has ordinary registers named
# spare_valid and spare_data*.
set bad_names {}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name]} continue
  if {![regexp {^spare_g(\d\d)_(\w+)$} $name -> number cell] || ![dict exists $legal $cell]} {
    lappend bad_names "$name ([[$inst getMaster] getName])"
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $legal $cell]} {
    lappend bad_names "$name is [[$inst getMaster] getName], not [dict get $legal $cell]"
    continue
  }
  dict set groups [scan $number %d] $cell $inst
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match spare_g* $name]} continue
  if {![regexp {^spare_g(\d\d)_(low[0-9]|gclk)$} $name -> number kind] \
      || ($kind ne "gclk" && [string range $kind 3 end] >= $tie_limit)} {
    lappend bad_names "net $name"
  }
}
set numbers [lsort -integer [dict keys $groups]]
set gaps {}
for {set number 0} {$number < [llength $numbers]} {incr number} {
  if {$number ni $numbers} {
    lappend gaps [format %02d $number]
  }
}

proc cell {group name} {
  dict get $::groups $group $name
}

proc is_spare {inst} {
  string match spare_g* [$inst getName]
}

proc group_of {name} {
  if {[regexp {^spare_g(\d\d)_} $name -> number]} {
    return [scan $number %d]
  }
  return -1
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# Each group's centre is the middle of its cells' bounding box, in microns.
set centres {}
dict for {group cells} $groups {
  set boxes [lmap inst [dict values $cells] { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  dict set centres $group [list [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]]]
}

# Groups by distance from a point in microns, as {distance group}
proc nearest_groups {x y} {
  set found {}
  dict for {group centre} $::centres {
    lassign $centre cx cy
    lappend found [list [expr {hypot($x - $cx, $y - $cy)}] $group]
  }
  lsort -real -index 0 $found
}

# Named sets
# Each set's register queries are those that placed its group, and its centre is the register
# nearest to the mean position of the set's registers.
proc is_register {inst} {
  expr {![is_spare $inst] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]}
}

proc registers {pattern} {
  lmap inst [$::block getInsts] {
    if {![is_register $inst] || ![string match $pattern [$inst getName]]} continue
    set inst
  }
}

proc registers_under {prefix} {
  lmap inst [$::block getInsts] {
    if {![is_register $inst] || [string first $prefix [$inst getName]] != 0} continue
    set inst
  }
}

proc port_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  set distances [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  lindex [lsort -stride 2 -index 1 -integer $distances] 0
}

# Registers that an input port reaches, or that drive an output port, through at most three
# gates. Buffers are not counted, because hold fixing puts up to three of them between a port of
# the routed top and its register after the groups are placed.
proc is_buffer {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] \
    && [llength [lmap iterm [signal_iterms $inst] { if {![$iterm isInputSignal]} continue; set iterm }]] == 1}
}

proc port_registers {pattern {side ""}} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    if {$side ne "" && [port_side $bterm] ne $side} continue
    if {[$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [list [$bterm getNet] 0]]
    set seen {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
      lassign [lindex $queue $index] net depth
      if {[dict exists $seen $net] && [dict get $seen $net] <= $depth} continue
      dict set seen $net $depth
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $forward} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        set next [expr {[is_buffer $inst] ? $depth : $depth + 1}]
        if {$next > 3} continue
        foreach other [signal_iterms $inst] {
          if {[$other isOutputSignal] != $forward || [$other getNet] eq "NULL"} continue
          lappend queue [list [$other getNet] $next]
        }
      }
    }
  }
  dict values $found
}

proc set_centre {insts} {
  set points [lmap inst $insts {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }]
  set mx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set my [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set best {}
  foreach point $points inst $insts {
    lassign $point x y
    set distance [expr {hypot($x - $mx, $y - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y [$inst getName]]
      set best_distance $distance
    }
  }
  return $best
}

if {$level eq "bank"} {
  set named [list \
    queue [registers u_queue.*] \
    count [registers u_count.*] \
    chain_in [port_registers chain_in*] \
    chain_out [port_registers chain_out*] \
    ring_node [registers u_ring_node.*]]
} else {
  set named [list \
    west_ports [port_registers * west] \
    east_ports [port_registers * east] \
    credit [registers g_credit*] \
    release [concat [registers release_*] [registers rls_*]] \
    ring_node [registers u_ring_node.*]]
  for {set column 0} {$column < 4} {incr column} {
    lappend named column_$column [registers_under "g_column\\\[$column\\\]."]
  }
}
set set_centres {}
foreach {name insts} $named {
  if {![llength $insts]} continue
  dict set set_centres $name [set_centre $insts]
}

# Each group takes the names of the sets whose centre registers lie within 10 um of it, nearest
# first.
set places {}
dict for {group centre} $centres {
  lassign $centre gx gy
  set near {}
  dict for {name set_centre} $set_centres {
    lassign $set_centre sx sy
    set distance [expr {hypot($gx - $sx, $gy - $sy)}]
    if {$distance <= 10} {
      lappend near [list $distance $name]
    }
  }
  if {[llength $near]} {
    dict set places $group [lmap entry [lsort -real -index 0 $near] { lindex $entry 1 }]
  }
}

# Names
set detail "[dict size $groups] groups numbered 00 to [format %02d [expr {[dict size $groups] - 1}]]"
if {![dict size $groups]} {
  set detail "no spare groups"
} elseif {[llength $gaps]} {
  set detail "no group [join $gaps {, }] below [format %02d [lindex $numbers end]]"
}
if {[llength $bad_names]} {
  append detail ", [llength $bad_names] names or masters outside the mix: [examples $bad_names]"
}
check "names" [expr {![llength $bad_names] && ![llength $gaps]}] $detail

# Count and mix
if {[info exists ::env(SPARE_GROUPS)]} {
  set count_ok [expr {[dict size $groups] == $::env(SPARE_GROUPS)}]
  set expected "expected $::env(SPARE_GROUPS)"
} else {
  set count_ok [expr {[dict size $groups] >= $::env(SPARE_MIN_GROUPS)}]
  set expected "expected at least $::env(SPARE_MIN_GROUPS)"
}
set wrong_mix {}
dict for {group cells} $groups {
  set missing [lmap cell $required { if {[dict exists $cells $cell]} continue; set cell }]
  set ties [lsort [dict keys $cells tielo*]]
  set planned_ties {}
  for {set index 0} {$index < [llength $ties]} {incr index} {
    lappend planned_ties tielo$index
  }
  if {[llength $missing]} {
    lappend wrong_mix [format "group %02d lacks %s" $group [join $missing {, }]]
  }
  if {![llength $ties] || $ties ne $planned_ties} {
    lappend wrong_mix [format "group %02d has ties %s" $group [expr {[llength $ties] ? [join $ties {, }] : "none"}]]
  }
}
check "count and mix" [expr {$count_ok && ![llength $wrong_mix]}] \
  "[dict size $groups] groups, $expected[expr {[llength $wrong_mix] ? ", [examples $wrong_mix]" : ", each of [llength $required] cells and 1 to $tie_limit ties"}]"

# FIRM and dont_touch
# The flops and the clock gate are held only once the tree stands.
set loose {}
set spare_cells 0
dict for {group cells} $groups {
  dict for {cell inst} $cells {
    incr spare_cells
    set held [expr {$stage eq "routed" || ![regexp {^(dff|icg)} $cell]}]
    if {[$inst getPlacementStatus] ne "FIRM" || ($held && ![$inst isDoNotTouch])} {
      lappend loose "[$inst getName] [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : " not dont_touch"}]"
    }
  }
}
foreach net [$block getNets] {
  if {![regexp {^spare_g\d\d_(low\d|gclk)$} [$net getName] -> kind]} continue
  if {($kind ne "gclk" || $stage eq "routed") && ![$net isDoNotTouch]} {
    lappend loose "net [$net getName] not dont_touch"
  }
}
check "FIRM and dont_touch" [expr {![llength $loose]}] [expr {[llength $loose] ? [examples $loose] \
  : "$spare_cells cells FIRM, [expr {$stage eq "routed" ? "all" : "all but flops and clock gates"}] dont_touch"}]

# Ties
# Every signal input but the clock pins is on a tie net of its own group, which only the group's
# cells load.
set untied {}
set tie_nets {}
dict for {group cells} $groups {
  dict for {cell inst} $cells {
    foreach iterm [signal_iterms $inst] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(dff|icg)} $cell] && [[$iterm getMTerm] getName] eq "CLK"} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend untied "$pin open"
        continue
      }
      set drivers [lmap driver [$net getITerms] { if {![$driver isOutputSignal]} continue; $driver getInst }]
      if {[llength $drivers] != 1 || [group_of [[lindex $drivers 0] getName]] != $group
          || [[[lindex $drivers 0] getMaster] getName] ne $tie_master} {
        lappend untied "$pin on [$net getName]"
        continue
      }
      dict set tie_nets [$net getName] $net
    }
  }
}
set most 0
dict for {name net} $tie_nets {
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
  set most [expr {max($most, [llength $loads])}]
  set strangers [lmap inst $loads { if {[group_of [$inst getName]] == [group_of $name]} continue; $inst getName }]
  if {[llength $loads] > $tie_fanout || [llength $strangers] || [llength [$net getBTerms]]} {
    lappend untied "$name with [llength $loads] loads[expr {[llength $strangers] ? ", [examples $strangers] outside its group" : ""}]"
  }
}
check "ties" [expr {![llength $untied]}] [expr {[llength $untied] ? "[llength $untied] misses: [examples $untied]" \
  : "[dict size $tie_nets] tie nets of at most $most loads, limit $tie_fanout"}]

# Open outputs
# A spare output drives nothing, but for each clock gate, whose gated clock reaches exactly the
# group's two flops.
set driving {}
set gated 0
dict for {group cells} $groups {
  set gclk [format spare_g%02d_gclk $group]
  dict for {cell inst} $cells {
    if {[string match tielo* $cell]} continue
    foreach iterm [signal_iterms $inst] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$cell eq "icg"} {
        set pins {}
        if {$net ne "NULL"} {
          set pins [lsort [lmap other [$net getITerms] { string cat [[$other getInst] getName]/[[$other getMTerm] getName] }]]
        }
        set planned [lsort [list [$inst getName]/GCLK [format spare_g%02d_dff0/CLK $group] [format spare_g%02d_dff1/CLK $group]]]
        if {$net eq "NULL" || [$net getName] ne $gclk || $pins ne $planned || [llength [$net getBTerms]]} {
          lappend driving "[$inst getName]/GCLK on [expr {$net eq "NULL" ? "nothing" : "[$net getName] ($pins)"}]"
        } else {
          incr gated
        }
        continue
      }
      if {$net eq "NULL"} continue
      set loads [lmap other [$net getITerms] { if {![$other isInputSignal]} continue; $other getInst }]
      if {[llength $loads] || [llength [$net getBTerms]]} {
        lappend driving "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
}
check "open outputs" [expr {![llength $driving]}] [expr {[llength $driving] ? [examples $driving] \
  : "every output open, $gated gated clocks on their two flops alone"}]

# Clock pins
# Each clock gate is on a leaf of its clock's tree after the tree is built, and may be on the
# port's own net before it. At the top the ring node's group is on ring_clk.
proc is_repeater {inst} {
  expr {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] \
    && [llength [lmap iterm [signal_iterms $inst] { if {![$iterm isInputSignal]} continue; set iterm }]] == 1}
}

# The clock port above a net through buffers and inverters, as {port stages leaf}, or {} if
# anything else is on the way
proc clock_source {net} {
  set stages 0
  set leaf ""
  while {$stages < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $stages $leaf]
      }
    }
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    if {[llength $drivers] != 1 || ![is_repeater [lindex $drivers 0]]} {
      return {}
    }
    set driver [lindex $drivers 0]
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    incr stages
    foreach iterm [signal_iterms $driver] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# The ring node's nearest group is on ring_clk, and a group on ring_clk stands within 10 um of the
# ring node's centre register. Every other group is on clk.
set ring_group -1
set ring_near {}
if {[dict exists $set_centres ring_node]} {
  lassign [dict get $set_centres ring_node] ring_x ring_y
  set ring_group [lindex [nearest_groups $ring_x $ring_y] 0 1]
  foreach entry [nearest_groups $ring_x $ring_y] {
    if {[lindex $entry 0] <= 10} {
      lappend ring_near [lindex $entry 1]
    }
  }
}
set unclocked {}
set clocks {}
dict for {group cells} $groups {
  set gclk [format spare_g%02d_gclk $group]
  foreach cell {dff0 dff1} {
    if {![dict exists $cells $cell]} continue
    set net [[[cell $group $cell] findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getName] ne $gclk} {
      lappend unclocked "[[cell $group $cell] getName]/CLK on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    }
  }
  if {![dict exists $cells icg]} continue
  set net [[[cell $group icg] findITerm CLK] getNet]
  set source [expr {$net eq "NULL" ? {} : [clock_source $net]}]
  lassign $source port stages leaf
  dict set clocks $group [list $port $stages $leaf]
  if {$group == $ring_group} {
    set clock ring_clk
  } elseif {$port eq "ring_clk" && $group in $ring_near} {
    set clock ring_clk
  } else {
    set clock clk
  }
  if {$port ne $clock || ($stage eq "routed" && !$stages)} {
    lappend unclocked [format "group %02d clock gate on %s from %s, expected %s%s" $group \
      [expr {$net eq "NULL" ? "nothing" : [$net getName]}] [expr {$port eq "" ? "no port" : $port}] $clock \
      [expr {$stage eq "routed" ? " through its tree" : ""}]]
  }
  puts [format "Spare group %02d clock: %s through %d buffers, leaf %s" $group \
    [expr {$port eq "" ? "none" : $port}] $stages [expr {$leaf eq "" ? "none" : $leaf}]]
}
set summary {}
foreach port {clk ring_clk} {
  set on [lmap {group source} $clocks { if {[lindex $source 0] ne $port} continue; format %02d $group }]
  if {[llength $on]} {
    lappend summary "[llength $on] on $port"
  }
}
check "clock pins" [expr {![llength $unclocked]}] [expr {[llength $unclocked] ? [examples $unclocked] \
  : "[join $summary {, }], every flop on its gated clock"}]

# Distance grid
# Every cell of the bank's logic is within SPARE_REACH of a group's centre. Taps, end caps, fill
# and decaps are left out. The top has no grid, so its farthest cell is only reported.
set farthest 0.0
set farthest_cell none
set cells_measured 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_spare $inst]} continue
  if {[regexp {^(TAPCELL|DECAP)|FILLER} [$master getName]] || [regexp {^(PHY_|TAP_|FILLER)} [$inst getName]]} continue
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set distance [lindex [nearest_groups $x $y] 0 0]
  if {$distance eq ""} {
    set distance Inf
  }
  incr cells_measured
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_cell [format "%s at %.2f %.2f" [$inst getName] $x $y]
  }
}
set detail [format "farthest of %d cells %.2f um from a group centre, %s, limit %s um" $cells_measured $farthest \
  $farthest_cell $reach]
if {$level eq "bank"} {
  check "distance grid" [expr {[dict size $groups] && $cells_measured && $farthest <= $reach}] $detail
} else {
  puts "Spare reach at the top, no grid: $detail"
}

# Named sets
# Every set's centre register is within 10 um of a group. The sets in SPARE_SIZING_SETS have the
# four groups on clk nearest their centre within 30 um, the sizing case's three and one to spare.
set sizing_sets [expr {[info exists ::env(SPARE_SIZING_SETS)] ? $::env(SPARE_SIZING_SETS) : ""}]
foreach {name insts} $named {
  if {![llength $insts]} {
    check "named set $name" 0 "no registers"
    continue
  }
  lassign [dict get $set_centres $name] x y register
  set near [lrange [nearest_groups $x $y] 0 3]
  if {![llength $near]} {
    check "named set $name" 0 "no groups"
    continue
  }
  lassign [lindex $near 0] distance group
  set on_clk [lmap entry [nearest_groups $x $y] {
    set group_clock [expr {[dict exists $clocks [lindex $entry 1]] ? [lindex [dict get $clocks [lindex $entry 1]] 0] : ""}]
    if {$group_clock ne "clk"} continue
    set entry
  }]
  set fourth [expr {[llength $on_clk] >= 4 ? [lindex $on_clk 3 0] : Inf}]
  set sizing [expr {$name in $sizing_sets}]
  set ok [expr {$distance <= 10 && (!$sizing || $fourth <= 30)}]
  set limits [expr {$sizing ? "limits 10 and 30 um" : "limit 10 um"}]
  check "named set $name" $ok [format "%d registers, centre %s at %.2f %.2f, group %02d at %.2f um, 4th nearest on clk at %.2f um, %s" \
    [llength $insts] $register $x $y $group $distance $fourth $limits]
}

# Summary
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "Spare summary: %d groups, %d cells, %.2f um2; standard cells %.2f um2 without spares, %.2f um2 with them (fill left out)" \
  [dict size $groups] $spare_cells $spare_area [expr {$cell_area - $spare_area}] $cell_area]

# Spare map
# SPARE_MAP names a reStructuredText file for the level's table of groups, each under the name of
# its place, or "grid".
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
  set rows {}
  dict for {group cells} $groups {
    lassign [dict get $centres $group] x y
    lassign [expr {[dict exists $clocks $group] ? [dict get $clocks $group] : {}}] port stages leaf
    set place [expr {[dict exists $places $group] ? [join [dict get $places $group] {, }] : "grid"}]
    lappend rows [list [format %02d $group] $place [expr {$port eq "" ? "none" : $port}] [format %.2f $x] \
      [format %.2f $y] [expr {$leaf eq "" ? "(port net)" : $leaf}] [dict size $cells]]
  }
  set header {Group Place Clock {x (um)} {y (um)} {Leaf driving the clock gate} Cells}
  set widths [lmap title $header { string length $title }]
  foreach row $rows {
    set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set map [open $::env(SPARE_MAP) w]
  puts $map ".. Generated by make spare-map (flow/common/check_spares.tcl) from the $stage database of\
    [$block getName]. Do not edit.\n"
  puts $map "[dict size $groups] groups of $spare_cells cells ([format %.2f $spare_area] um2) in the $stage\
    [$block getName], with centres in microns. A group is named after each set of registers whose\
    centre register lies within 10 um of it, nearest first, and grid otherwise.\n"
  puts $map $rule
  puts $map [string trimright [join [lmap width $widths title $header { format "%-${width}s" $title }] " "]]
  puts $map $rule
  foreach row $rows {
    puts $map [string trimright [join [lmap width $widths field $row { format "%-${width}s" $field }] " "]]
  }
  puts $map $rule
  close $map
  puts "Spare map: $::env(SPARE_MAP)"
}

puts "Spare checks: $failures failed"
if {$failures} {
  exit 1
}
