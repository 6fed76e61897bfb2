# Holds the placed bank and its flow settings to the floorplan and scan targets.
# Run on the database saved after global placement; any miss makes the exit status 1.

set misses 0

proc result {name ok detail} {
  if {$ok} {
    puts "ok    $name: $detail"
  } else {
    puts "MISS  $name: $detail"
    incr ::misses
  }
}

# Targets
# The 56% bank utilization holds at global placement with the scan flops in. We allow one point
# either way: the outline is snapped to whole rows and sites (0.3 point at most), and the sizing
# and buffering inside global placement moves cell area by a few percent (about half a point).
# A miss larger than that means the outline no longer follows the netlist.
set utilization_target 56.0
set utilization_tolerance 1.0

# A configuration that keeps the release's outline (CHECK_OUTLINE=release) must set it in its
# flow settings, and its cells are held under a bound instead (Kilwinning-RRU specification,
# The 1 GHz grade, Bank utilization).
set release_die {0 0 107.406 107.460}
set release_core {1.080 1.080 106.326 106.380}
set outline_utilization_limit 60.0
set fixed_outline [expr {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) eq "release"}]

# The compact derivative (CHECK_OUTLINE=compact) derives its outline from the netlist as the
# release does, by its own flow settings (flow/rru_bank/compact.mk), at 70% in place of 56% and
# with the same tolerance, and its die is held to the derivative's area goal
# (signoff/rru_bank_compact.limits.toml).
set compact_outline [expr {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) eq "compact"}]
set compact_die_area_limit 9350.0
if {$compact_outline} {
  set utilization_target 70.0
}
# The wide-bucket derivative (CHECK_OUTLINE=wide) keeps release 1.4's outline, which its settings
# (flow/rru_bank/wide.mk) give as DIE_AREA and CORE_AREA, and its cells are held under 72.0% at
# global placement without the spare groups, beside release 1.4's 70.62% (Kilwinning-RRU
# specification, The wide-bucket derivative). Its one bucket SRAM stands MY in the south-west
# corner with its pins east, and the regfiles along the south edge are packed against the east
# edge: descriptor 1 R0 at the edge, descriptor 0 MY and the count regfile MY west of them. The
# free width is split in fifths, two for the SRAM's channel, one for the count regfile's and two
# for the descriptors'.
set wide_outline [expr {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) eq "wide"}]
set wide_die {0 0 96.120 96.120}
set wide_core {1.080 1.080 95.040 95.040}
set wide_utilization_limit 72.0
set wide_release_utilization 70.62
set wide_channel_shares {SRAM 2 count 1 descriptor 2}
set wide_channel_tolerance 1.0
set unknown_outline [expr {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) ni {"" release compact wide}}]

set top_layer M5
set supply_layers {M1 M2 M5}
set chain_clocks {0 clk 1 ring_clk}
set spine_ports {clk ring_clk core_rst_n ring_rst_n lkup_* rslt_* upd_* dec_* cnt_high slot_req init_done scan_*}
set east_ports {chain_in_* ring_in*}
set west_ports {chain_out_* ring_out*}
set centre_ports {clk ring_clk core_rst_n ring_rst_n}
set centre_window 0.05

if {$unknown_outline} {
  result "outline mode" 0 "CHECK_OUTLINE '$::env(CHECK_OUTLINE)' is not release, compact or wide"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Four numbers of a box in um, each within half a nanometre of the plan
proc same_box {numbers planned} {
  if {![string is list $numbers] || [llength $numbers] != 4} {
    return 0
  }
  foreach value $numbers plan $planned {
    if {![string is double -strict $value] || abs($value - $plan) > 0.0005} {
      return 0
    }
  }
  return 1
}

# Flow settings
source [file join [file dirname [info script]] .. flow common flow_settings.tcl]
read_settings $::env(FLOW_CONFIG)
proc setting {name} {
  if {[dict exists $::settings $name]} { dict get $::settings $name } else { return "(unset)" }
}
result "flow top routing layer" [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
set pin_layers [list [setting IO_PLACER_H] [setting IO_PLACER_V]]
set low_enough 1
foreach layer $pin_layers {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    set low_enough 0
  }
}
result "flow pin layers" $low_enough "IO_PLACER_H and IO_PLACER_V: $pin_layers"
if {$fixed_outline} {
  set detail "[file tail $::env(FLOW_CONFIG)] gives DIE_AREA [setting DIE_AREA], CORE_AREA [setting CORE_AREA]"
  append detail ", PRE_FLOORPLAN_TCL '[setting PRE_FLOORPLAN_TCL]' (release die $release_die, core $release_core)"
  result "flow outline setting" [expr {[same_box [setting DIE_AREA] $release_die] \
    && [same_box [setting CORE_AREA] $release_core] && [setting PRE_FLOORPLAN_TCL] eq ""}] $detail
} elseif {$wide_outline} {
  set detail "[file tail $::env(FLOW_CONFIG)] gives DIE_AREA [setting DIE_AREA], CORE_AREA [setting CORE_AREA]"
  append detail ", PRE_FLOORPLAN_TCL '[setting PRE_FLOORPLAN_TCL]' (release 1.4's die $wide_die, core $wide_core)"
  result "flow outline setting" [expr {[same_box [setting DIE_AREA] $wide_die] \
    && [same_box [setting CORE_AREA] $wide_core] && [setting PRE_FLOORPLAN_TCL] eq ""}] $detail
} else {
  result "flow utilization setting" [expr {abs(100 * [setting BANK_UTILIZATION] - $utilization_target) < 0.01}] \
    "BANK_UTILIZATION [setting BANK_UTILIZATION]"
}
if {$compact_outline} {
  # The outline script of the level sizes the core from the netlist, and no fixed die or core
  # stands in its place.
  set detail "[file tail $::env(FLOW_CONFIG)] gives PRE_FLOORPLAN_TCL '[setting PRE_FLOORPLAN_TCL]', DIE_AREA [setting DIE_AREA]"
  append detail ", CORE_AREA [setting CORE_AREA], OUTLINE_MARGIN [setting OUTLINE_MARGIN] (plan outline.tcl without a fixed die or core)"
  result "flow outline setting" [expr {[file tail [setting PRE_FLOORPLAN_TCL]] eq "outline.tcl" \
    && [setting DIE_AREA] eq "(unset)" && [setting CORE_AREA] eq "(unset)" \
    && [string is double -strict [setting OUTLINE_MARGIN]]}] $detail
}
result "flow scan chains" [expr {[string map {: " "} [setting SCAN_CHAINS]] eq $chain_clocks}] "SCAN_CHAINS [setting SCAN_CHAINS]"

# Outline
if {$wide_outline} {
  set found_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [um $value] }]
  set found_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [um $value] }]
  result "outline" [expr {[same_box $found_die $wide_die] && [same_box $found_core $wide_core]}] \
    "die $found_die, core $found_core (release 1.4's die $wide_die, core $wide_core)"
}
if {$fixed_outline} {
  set found_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [um $value] }]
  set found_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [um $value] }]
  result "outline" [expr {[same_box $found_die $release_die] && [same_box $found_core $release_core]}] \
    "die $found_die, core $found_core (release die $release_die, core $release_core)"
}
if {$compact_outline} {
  # outline.tcl puts the die at the origin and the core OUTLINE_MARGIN inside it on every side,
  # and makes the core square to within a site and a row.
  set found_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [um $value] }]
  set found_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [um $value] }]
  set margin [setting OUTLINE_MARGIN]
  set planned_core {}
  if {[string is double -strict $margin]} {
    set planned_core [list $margin $margin [expr {[um [$die xMax]] - $margin}] [expr {[um [$die yMax]] - $margin}]]
  }
  set row_height 0
  set site_width 0
  foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    break
  }
  set square [expr {abs([$core dx] - [$core dy]) < max($row_height, $site_width)}]
  result "outline" [expr {[$die xMin] == 0 && [$die yMin] == 0 && [same_box $found_core $planned_core] && $square}] \
    [format "die %s, core %s, %.3f x %.3f um (plan: a square core %s um inside the die)" $found_die $found_core \
      [um [$core dx]] [um [$core dy]] $margin]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  result "die area" [expr {$die_area <= $compact_die_area_limit}] \
    [format "%.1f um2 (%.3f x %.3f um), at most %.0f um2" $die_area [um [$die dx]] [um [$die dy]] $compact_die_area_limit]
}

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set excluded 0.0
set exclude [expr {[info exists ::env(CHECK_EXCLUDE)] ? $::env(CHECK_EXCLUDE) : ""}]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$exclude ne "" && [string match $exclude [$inst getName]]} {
    set excluded [expr {$excluded + $area}]
    continue
  }
  set used [expr {$used + $area}]
  if {[regexp {^DFFHQ} [$master getName]]} {
    incr plain_flops
  }
}
set utilization [expr {100 * $used / $core_area}]
if {$wide_outline} {
  result "utilization" [expr {$utilization <= $wide_utilization_limit}] \
    [format "%.2f%% of the fixed %.1f x %.1f um core%s (at most %.1f%%, release 1.4 %.2f%% without the spare groups)" \
      $utilization [um [$core dx]] [um [$core dy]] [expr {$exclude eq "" ? "" : [format ", without %s (%.1f um2), %.2f%% with them" \
      $exclude $excluded [expr {$utilization + 100 * $excluded / $core_area}]]}] $wide_utilization_limit $wide_release_utilization]
} elseif {$fixed_outline} {
  result "utilization" [expr {$utilization <= $outline_utilization_limit}] \
    [format "%.2f%% of the fixed %.1f x %.1f um core (at most %.0f%%)" $utilization [um [$core dx]] [um [$core dy]] \
      $outline_utilization_limit]
} else {
  result "utilization" [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% of a %.1f x %.1f um core (target %.0f%% within %.1f)%s" $utilization [um [$core dx]] [um [$core dy]] \
      $utilization_target $utilization_tolerance [expr {$exclude eq "" ? "" : [format ", without %s (%.1f um2), %.2f%% with them" \
      $exclude $excluded [expr {$utilization + 100 * $excluded / $core_area}]]}]]
}
result "scan flops in" [expr {$plain_flops == 0}] "$plain_flops plain flops left"

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
proc macros_of {pattern} {
  set found {}
  dict for {name inst} $::macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set slack [expr {round(0.5 * $dbu)}]
dict for {name inst} $macros {
  result "macro $name orientation" [expr {[$inst getOrient] in {R0 MY}}] [$inst getOrient]
}

# Bucket SRAMs are the macros whose masters are SRAMs of the kit (fakeram*), whatever their size.
set buckets [macros_of fakeram*]
set regfiles [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]]
result "macro count" [expr {[llength $buckets] == ($wide_outline ? 1 : 2) && [llength $regfiles] == 3}] \
  "[llength $buckets] bucket SRAMs, [llength $regfiles] regfiles"
set west_ok 0
set east_ok 0
foreach inst $buckets {
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] <= $slack && [$inst getOrient] eq "MY"} {
    set west_ok 1
  }
  if {[$core xMax] - [$box xMax] <= $slack && [$inst getOrient] eq "R0"} {
    set east_ok 1
  }
}
if {$wide_outline} {
  set sram [lindex $buckets 0]
  set south_ok [expr {[llength $buckets] == 1 && [[$sram getBBox] yMin] - [$core yMin] <= $slack}]
  result "bucket SRAM in the south-west corner, pins east" [expr {$west_ok && $south_ok}] \
    "MY within 0.5 um of the core's west and south edges"
} else {
  result "bucket SRAM on the west edge, pins east" $west_ok "MY within 0.5 um of the core's west edge"
  result "bucket SRAM on the east edge, pins west" $east_ok "R0 within 0.5 um of the core's east edge"
}
set sram_x0 [tcl::mathfunc::min {*}[lmap inst $buckets { [$inst getBBox] xMax }]]
set sram_x1 [tcl::mathfunc::max {*}[lmap inst $buckets { [$inst getBBox] xMin }]]
foreach inst $regfiles {
  set box [$inst getBBox]
  set far_edge [expr {[$box yMin] - [$core yMin] <= $slack}]
  if {$wide_outline} {
    set between [expr {[$box xMin] > $sram_x0 && [$box xMax] <= [$core xMax]}]
  } else {
    set between [expr {[$box xMin] > $sram_x0 && [$box xMax] < $sram_x1}]
  }
  result "regfile [$inst getName] on the far edge" [expr {$far_edge && $between}] \
    [format "south edge at %.2f um, x %.2f to %.2f um" [um [$box yMin]] [um [$box xMin]] [um [$box xMax]]]
}
set ordered [lsort -integer -index 0 [lmap inst $regfiles { list [[$inst getBBox] xMin] $inst }]]
set channels {}
for {set i 1} {$i < [llength $ordered]} {incr i} {
  set left [lindex $ordered $i-1 1]
  set right [lindex $ordered $i 1]
  lappend channels [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
}
result "regfile pin channels" [expr {[llength $channels] == 2 && [tcl::mathfunc::min {*}$channels] >= 5.0}] \
  "channels of [join [lmap width $channels { format %.2f $width }] { and }] um between the regfiles"

# Regfiles packed east in the wide-bucket derivative
# From west to east: the SRAM, its channel, the count regfile, the count channel, descriptor 0,
# the descriptor channel and descriptor 1 against the east edge. Each channel is its share of the
# free width within 1 um, since the macro script moves each macro onto the M3 tracks and then by
# whole tracks until its pin edge is clear of the core's M5 straps. Release 1.3's order would
# leave the SRAM one share.
if {$wide_outline && [llength $buckets] == 1 && [llength $regfiles] == 3} {
  set descriptors [lsort [lmap inst [macros_of fakeregfile_128x64] { $inst getName }]]
  set descriptor_0 [dict get $macros [lindex $descriptors 0]]
  set descriptor_1 [dict get $macros [lindex $descriptors 1]]
  set count [lindex [macros_of fakeregfile_64x64] 0]
  set order [list $sram MY $count MY $descriptor_0 MY $descriptor_1 R0]
  set placed_ok 1
  set previous [$core xMin]
  foreach {inst orientation} $order {
    if {[$inst getOrient] ne $orientation || [[$inst getBBox] xMin] < $previous} {
      set placed_ok 0
    }
    set previous [[$inst getBBox] xMax]
  }
  set east_gap [expr {[$core xMax] - [[$descriptor_1 getBBox] xMax]}]
  result "regfiles packed east" [expr {$placed_ok && $east_gap <= $slack}] \
    [format "SRAM %s, count %s, descriptor 0 %s and descriptor 1 %s %s, descriptor 1 %.2f um from the core's east edge" \
      {*}[lmap {inst orientation} $order { $inst getOrient }] [expr {$placed_ok ? "in turn from west to east" : "out of order"}] \
      [um $east_gap]]
  set free [$core dx]
  foreach {inst orientation} $order {
    set free [expr {$free - [[$inst getMaster] getWidth]}]
  }
  set share [expr {$free / 5.0}]
  set widths [dict create \
    SRAM [expr {[[$count getBBox] xMin] - [[$sram getBBox] xMax]}] \
    count [expr {[[$descriptor_0 getBBox] xMin] - [[$count getBBox] xMax]}] \
    descriptor [expr {[[$descriptor_1 getBBox] xMin] - [[$descriptor_0 getBBox] xMax]}]]
  set shares_ok 1
  set shown {}
  dict for {channel shares} $wide_channel_shares {
    set width [dict get $widths $channel]
    if {abs($width - $shares * $share) > $wide_channel_tolerance * $dbu} {
      set shares_ok 0
    }
    lappend shown [format "%s channel %.2f um (plan %d x %.2f)" $channel [um $width] $shares [um $share]]
  }
  result "channel shares" $shares_ok "[join $shown {, }], within $wide_channel_tolerance um"
}

# Keep-outs
# No row comes within the halo of a macro, and a soft blockage lies along each macro's pin edge,
# which global placement keeps free for the hold cells. The wide-bucket derivative's SRAM keeps
# its room from its lowest input pin up, since its outputs below face the capture flops.
set strips [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} { set blockage } else { continue }
}]
dict for {name inst} $macros {
  set box [$inst getBBox]
  set near_rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo
        && [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr near_rows
    }
  }
  result "halo of $name" [expr {$near_rows == 0}] "$near_rows rows within [um $halo] um"
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set strip_from [$box yMin]
  set strip_text "soft blockage along the pin edge"
  if {$wide_outline && $inst in $buckets} {
    set lowest [[$inst getMaster] getHeight]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![regexp {clk$} [$mterm getName]]} {
        set lowest [expr {min($lowest, [[$mterm getBBox] yMin])}]
      }
    }
    set strip_from [expr {[$box yMin] + $lowest}]
    set strip_text [format "soft blockage along the pin edge from its lowest input at %.2f um up" [um $strip_from]]
  }
  set strip_found 0
  foreach strip $strips {
    set strip_box [$strip getBBox]
    set touches [expr {abs([$strip_box xMin] - $pin_x) <= $halo + $slack || abs([$strip_box xMax] - $pin_x) <= $halo + $slack}]
    if {$touches && [$strip_box yMin] <= $strip_from && [$strip_box yMax] >= [$box yMax]} {
      set strip_found 1
    }
  }
  result "hold-cell strip at the pins of $name" $strip_found $strip_text
}

# Pins
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set wrong {}
set unplaced {}
set high {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > [[$tech findLayer $top_layer] getRoutingLevel]} {
        lappend high $name
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend unplaced $name
    continue
  }
  set side [pin_side $bterm]
  if {[matches $name $east_ports]} {
    set expected east
  } elseif {[matches $name $west_ports]} {
    set expected west
  } elseif {[matches $name $spine_ports]} {
    set expected north
  } else {
    set expected unknown
  }
  if {$side ne $expected} {
    lappend wrong "$name $side"
  }
  if {$name in $centre_ports} {
    set box [$bterm getBBox]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) > $centre_window * [$die dx]} {
      lappend wrong "$name off the middle"
    }
  }
}
result "pins placed" [expr {![llength $unplaced]}] "[llength $unplaced] without a shape"
result "pin sides" [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {, }] : "spine ports north, clock and resets in the middle, chain and ring in east and out west"}]
result "pin layers" [expr {![llength $high]}] [expr {[llength $high] ? "above $top_layer: [lrange $high 0 4]" : "all on $top_layer or below"}]
result "supply pins" [expr {[dict keys $supply_pin_layers] eq $top_layer}] "on [dict keys $supply_pin_layers]"

# Supply layers
# Via stacks leave small fill patches on the layers that they pass, which are not straps.
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result "grid layers" [expr {[lsort [dict keys $grid_layers]] eq [lsort $supply_layers]}] "[lsort [dict keys $grid_layers]]"

# Scan chains
# Each chain is traced from scan_in[k] through the SI pins to scan_out[k], through buffers and
# inverters, and every flop on it must be clocked from its chain's clock port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# Spare flops and clock gates (CHECK_EXCLUDE) keep SE tied low and stay off the chains.
set scan_flops 0
set excluded_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {$exclude ne "" && [string match $exclude [$inst getName]]} {
    incr excluded_flops
  } else {
    incr scan_flops
  }
}
# The next stage behind a net: an SI pin of a scan flop or the chain's scan_out port, searched
# through repeaters. Returns {kind name inversions}, or an empty list.
proc next_stage {net port} {
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      return [list port $port $inversions]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$inst getName] $inversions]
      }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
          }
        }
      }
    }
  }
  return {}
}

# Each scan flop inverts (QN), so a chain passes its input through unchanged only if the flops and
# inverters on it add up to an even number.
# The flops that drive a pin through at most four gates
proc source_flops {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

set chained 0
foreach {index clock} $chain_clocks {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set seen {}
  set foreign {}
  set inversions 0
  set end ""
  while {1} {
    set stage [next_stage $net "scan_out\[$index\]"]
    if {![llength $stage]} {
      set end "open after [llength $flops] flops"
      break
    }
    lassign $stage kind name passed
    incr inversions $passed
    if {$kind eq "port"} {
      set end "reaches scan_out\[$index\]"
      break
    }
    if {[dict exists $seen $name]} {
      set end "loops at $name"
      break
    }
    dict set seen $name 1
    lappend flops $name
    incr inversions
    set inst [$block findInst $name]
    if {[clock_port [$inst findITerm CLK]] ne $clock} {
      lappend foreign $name
    }
    set net [[$inst findITerm QN] getNet]
  }
  incr chained [llength $flops]
  set through [expr {$inversions % 2 == 0}]
  set ok [expr {[string match reaches* $end] && [llength $flops] > 0 && ![llength $foreign] && $through}]
  result "scan chain $index on $clock" $ok \
    "[llength $flops] flops, $end, [llength $foreign] on another clock, [expr {$through ? "passes its input through" : "inverts"}]"

  # A chain must not end on a flop that takes data from the other clock, such as the first stage
  # of a synchronizer, whose output would then also drive a port.
  if {[llength $flops]} {
    set last [$block findInst [lindex $flops end]]
    set crossing 0
    foreach source [source_flops [$last findITerm D]] {
      if {[clock_port [$source findITerm CLK]] ne $clock} {
        set crossing 1
      }
    }
    result "scan chain $index end" [expr {!$crossing}] \
      "[$last getName][expr {$crossing ? " takes data from the other clock" : ""}]"
  }
}
result "scan coverage" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains[expr \
  {$exclude ne "" ? ", $excluded_flops $exclude flops off them" : ""}]"

# Scan enable
# Every scan flop and every clock gate takes SE from scan_en, through its buffer tree.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set reached {}
set tree_buffers 0
while {[llength $enable_nets]} {
  set net [lindex $enable_nets 0]
  set enable_nets [lrange $enable_nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend enable_nets [$output getNet] }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict set reached [$inst getName] 1
    }
  }
}
set gates 0
set excluded_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {$exclude ne "" && [string match $exclude [$inst getName]]} {
    incr excluded_gates
  } else {
    incr gates
  }
}
set enabled_spares 0
if {$exclude ne ""} {
  foreach name [dict keys $reached] {
    if {[string match $exclude $name]} {
      dict unset reached $name
      incr enabled_spares
    }
  }
}
result "scan enable" [expr {[dict size $reached] == $scan_flops + $gates && !$enabled_spares}] \
  "[dict size $reached] of [expr {$scan_flops + $gates}] SE pins (flops and clock gates) on scan_en, $tree_buffers tree buffers[expr \
  {$exclude ne "" ? ", [expr {$excluded_flops + $excluded_gates}] $exclude SE pins apart, $enabled_spares of them on scan_en" : ""}]"

if {$misses} {
  puts "Floorplan check: $misses misses"
  exit 1
}
puts "Floorplan check: all targets held"
