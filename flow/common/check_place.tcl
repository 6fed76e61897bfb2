# Checks of a placed level for CI: constraints in one mode, the level's floorplan plan, scan and supplies.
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

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
set flow_dir [file normalize [file join [file dirname [info script]] .. $design]]

# Constraint names
# Every name and pattern in the constraints must find something. The queries are wrapped while
# the file is read, each pattern is looked up on its own, and each empty answer is counted.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {![llength [::checked_QUERY -quiet {*}$options $pattern]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    ::checked_QUERY {*}$args
  }]
}
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
check "constraints read in mode $::env(SIGNOFF_MODE)" [expr {!$read_error}] [expr {$read_error ? $message : [file tail $::env(SDC_FILE)]}]
check "constraint names" [expr {![llength $unmatched]}] \
  [expr {[llength $unmatched] ? "no match for: [join $unmatched {; }]" : "every query matched"}]

# Unconstrained endpoints and other gaps
check_setup -verbose > check_setup_$::env(SIGNOFF_MODE).txt

# check_setup lists every input without set_input_delay, also an asynchronous reset whose only
# constraint is a set_max_delay from the port. Such a port is taken as constrained when every
# endpoint that it reaches has a finite slack, and each endpoint without one is unconstrained.
set setup_file [open check_setup_$::env(SIGNOFF_MODE).txt]
set setup_lines {}
set missing_delay {}
set listing 0
foreach line [split [string trim [read $setup_file]] "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ input ports? missing set_input_delay} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)\s*$} $line -> port]} {
    lappend missing_delay $port
    continue
  }
  set listing 0
  lappend setup_lines $line
}
close $setup_file
set unconstrained [lsearch -all -inline $setup_lines "*unconstrained endpoint*"]
set bounded {}
set no_input_delay {}
foreach port $missing_delay {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set open_ends [lmap end $ends {
    set slack [get_property $end slack]
    if {[string is double -strict $slack] && abs($slack) < 1e20} continue
    get_full_name [get_property $end endpoint]
  }]
  if {![llength $ends]} {
    lappend no_input_delay $port
  } elseif {[llength $open_ends]} {
    lappend unconstrained "$port reaches [llength $open_ends] unconstrained endpoints, such as [lindex $open_ends 0]"
  } else {
    lappend bounded "$port ([llength $ends] endpoints)"
  }
}
if {[llength $no_input_delay]} {
  lappend setup_lines "Warning: input ports missing set_input_delay that time no endpoint: [join $no_input_delay {, }]"
}
set other [lsearch -all -inline -not [lsearch -all -inline $setup_lines "Warning*"] "*unconstrained endpoint*"]

# Cells named by CHECK_EXCLUDE (the spare groups) have their flops behind a clock gate whose
# enables are tied low, which the timer reads as no clock at all. Their clock pins are counted
# apart, and any other unclocked pin still fails.
set exclude [expr {[info exists ::env(CHECK_EXCLUDE)] ? $::env(CHECK_EXCLUDE) : ""}]
set excluded_pins {}
if {$exclude ne ""} {
  set unclocked {}
  set listing 0
  foreach line $setup_lines {
    if {[regexp {^Warning: There (?:are|is) \d+ unclocked register} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
      lappend unclocked $pin
    } else {
      set listing 0
    }
  }
  set excluded_pins [lsearch -all -inline $unclocked "$exclude/*"]
  if {[llength $unclocked] && [llength $excluded_pins] == [llength $unclocked]} {
    set other [lsearch -all -inline -not -regexp $other {^Warning: There (?:are|is) \d+ unclocked register}]
  }
}
check "unconstrained endpoints" [expr {![llength $unconstrained]}] [expr {[llength $unconstrained] ? [join $unconstrained {; }] \
  : [llength $bounded] ? "none, and bounded by a path delay alone: [join $bounded {, }]" : "none"}]
check "check_setup" [expr {![llength $other]}] [expr {[llength $other] ? [join $other {; }] : "clean"}][expr \
  {$exclude ne "" ? ", [llength $excluded_pins] unclocked clock pins of $exclude cells left out" : ""}]

# Level plans
# The bank's SRAMs and regfiles keep R0 or MY so that their M4 pins stay horizontal. The top's
# banks stand in two rows around the spine, the north row turned R180 so that every bank's own
# north edge, where its spine pins are, faces the spine. Bank b owns scan chains 2b and 2b+1.
#
# A configuration that keeps the release's outline (CHECK_OUTLINE=release) sets it as DIE_AREA
# and CORE_AREA in its flow settings. Its bank then has a utilization bound in place of the
# target (Kilwinning-RRU specification, The 1 GHz grade, Bank utilization).
#
# The compact derivative (CHECK_OUTLINE=compact) derives its outline as the release does, from
# its own flow settings (compact.mk): the bank from the netlist at 70% within the same tolerance,
# the top from the bank's abstract. Each die is held to the derivative's area goal
# (signoff/<level>_compact.limits.toml), the top's channels to at most 10 um, and the top's pins
# are release 1.0's moved with their edges (compact_pins.tcl), on the sides of the level's pin
# script.
#
# The wide-bucket derivative (CHECK_OUTLINE=wide) lays its bank out in release 1.4's outline,
# which its settings give as DIE_AREA and CORE_AREA with no outline script, and with release
# 1.4's pins copied from that release's routed DEF (RELEASE_PINS_DEF) by wide_pins.tcl alone. In a
# fixed outline utilization is an outcome, so it is held under 72.0% without the spare groups and
# shown beside release 1.4's 70.62% (Kilwinning-RRU specification, The wide-bucket derivative).
set plans {
  rru_bank {
    top_layer M5
    supply_layers {M1 M2 M5}
    utilization {56.0 1.0}
    macro_orientations {R0 MY}
    scan_chains {0 clk 1 ring_clk}
    outline {die {0 0 107.406 107.460} core {1.080 1.080 106.326 106.380}}
    outline_utilization 60.0
    compact {utilization {70.0 1.0} die_area 9350}
    wide {
      outline {die {0 0 96.120 96.120} core {1.080 1.080 95.040 95.040}}
      utilization 72.0
      release_utilization 70.62
      footprint wide_pins.tcl
      pin_strip 12
    }
  }
  rru_top {
    top_layer M7
    supply_layers {M1 M2 M5 M8 M9}
    bank_rows {south {0 1 2 3} R0 north {4 5 6 7} R180}
    bank_channel 8
    spine_height 16
    scan_chains {16 clk 17 ring_clk}
    bank_chains 2
    outline {die {0 0 461.646 237.060} core {0 0.270 461.646 236.790}}
    compact {die_area 90300 channel_max 10 footprint compact_pins.tcl}
  }
}
if {![dict exists $plans $design]} {
  check "level plan" 0 "no plan for $design"
  puts "Placed design checks: $failures failed"
  exit 1
}
set plan [dict get $plans $design]
set fixed_outline [expr {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) eq "release"}]
set compact_outline [expr {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) eq "compact"}]
set wide_outline [expr {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) eq "wide"}]
if {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) ni {"" release compact wide}} {
  check "outline mode" 0 "CHECK_OUTLINE '$::env(CHECK_OUTLINE)' is not release, compact or wide"
}
if {$wide_outline && ![dict exists $plan wide]} {
  check "outline mode" 0 "no wide plan for $design"
  set wide_outline 0
}

set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Flow settings
# CHECK_FLOW_CONFIG names another settings file of the level.
source [file join [file dirname [info script]] flow_settings.tcl]
if {[info exists ::env(CHECK_FLOW_CONFIG)]} {
  set config_path $::env(CHECK_FLOW_CONFIG)
} else {
  set config_path [file join $flow_dir config.mk]
}
read_settings $config_path
proc setting {name} {
  if {[dict exists $::settings $name]} { dict get $::settings $name } else { return "(unset)" }
}
set top_layer [dict get $plan top_layer]
check "flow top routing layer" [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], plan $top_layer"
check "flow scan chains" [expr {[string map {: " "} [setting SCAN_CHAINS]] eq [dict get $plan scan_chains]}] \
  "SCAN_CHAINS [setting SCAN_CHAINS]"
if {$design eq "rru_top"} {
  check "flow channels" [expr {[setting BANK_CHANNEL] == [dict get $plan bank_channel] \
    && [setting SPINE_HEIGHT] == [dict get $plan spine_height]}] \
    "BANK_CHANNEL [setting BANK_CHANNEL], SPINE_HEIGHT [setting SPINE_HEIGHT]"
} elseif {!$fixed_outline && !$wide_outline} {
  if {$compact_outline} {
    lassign [dict get $plan compact utilization] target tolerance
  } else {
    lassign [dict get $plan utilization] target tolerance
  }
  check "flow utilization setting" [expr {abs(100 * [setting BANK_UTILIZATION] - $target) < 0.01}] \
    "BANK_UTILIZATION [setting BANK_UTILIZATION]"
}

# Fixed outline
# Settings and database must both give the release's die and core, and no outline script may
# derive another.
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
if {$fixed_outline} {
  set planned_die [dict get $plan outline die]
  set planned_core [dict get $plan outline core]
  set detail "[file tail $config_path]: DIE_AREA [setting DIE_AREA], CORE_AREA [setting CORE_AREA]"
  append detail ", PRE_FLOORPLAN_TCL '[setting PRE_FLOORPLAN_TCL]', plan die $planned_die, core $planned_core"
  check "flow outline setting" [expr {[same_box [setting DIE_AREA] $planned_die] \
    && [same_box [setting CORE_AREA] $planned_core] && [setting PRE_FLOORPLAN_TCL] eq ""}] $detail
  set found_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [microns $value] }]
  set found_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [microns $value] }]
  check "outline" [expr {[same_box $found_die $planned_die] && [same_box $found_core $planned_core]}] \
    "die $found_die, core $found_core, plan die $planned_die, core $planned_core"
}

# Derived outline of the compact derivative
# The level's outline script sizes the die, with no fixed die or core in the settings. The bank's
# core lies OUTLINE_MARGIN inside its die on every side, and the top's core fills its die but for
# one row at the south and north edges (outline.tcl of each level); the top's die size is checked
# against its banks below. The top's pins come from compact_pins.tcl alone.
if {$compact_outline} {
  set detail "[file tail $config_path]: PRE_FLOORPLAN_TCL '[setting PRE_FLOORPLAN_TCL]', DIE_AREA [setting DIE_AREA]"
  append detail ", CORE_AREA [setting CORE_AREA], plan outline.tcl without a fixed die or core"
  check "flow outline setting" [expr {[file tail [setting PRE_FLOORPLAN_TCL]] eq "outline.tcl" \
    && [setting DIE_AREA] eq "(unset)" && [setting CORE_AREA] eq "(unset)"}] $detail
  if {$design eq "rru_top"} {
    set footprint [dict get $plan compact footprint]
    check "flow pin setting" [expr {[file tail [setting FOOTPRINT_TCL]] eq $footprint \
      && [setting IO_CONSTRAINTS] eq ""}] \
      "FOOTPRINT_TCL '[setting FOOTPRINT_TCL]', IO_CONSTRAINTS '[setting IO_CONSTRAINTS]', plan $footprint alone"
  }
  set found_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [microns $value] }]
  set found_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [microns $value] }]
  set planned_core {}
  if {$design eq "rru_top"} {
    foreach row [$block getRows] {
      set row_um [microns [[$row getSite] getHeight]]
      set planned_core [list 0 $row_um [microns [$die xMax]] [expr {[microns [$die yMax]] - $row_um}]]
      break
    }
    set plan_text "one row inside the die at the south and north edges"
  } else {
    set margin [setting OUTLINE_MARGIN]
    if {[string is double -strict $margin]} {
      set planned_core [list $margin $margin [expr {[microns [$die xMax]] - $margin}] \
        [expr {[microns [$die yMax]] - $margin}]]
    }
    set plan_text "OUTLINE_MARGIN $margin um inside the die"
  }
  check "outline" [expr {[$die xMin] == 0 && [$die yMin] == 0 && [same_box $found_core $planned_core]}] \
    "die $found_die, core $found_core, plan core $plan_text"
  set die_limit [dict get $plan compact die_area]
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  check "die area" [expr {$die_area <= $die_limit}] [format "%.1f um2, %.3f x %.3f um, aspect %.2f, at most %.0f um2" \
    $die_area [microns [$die dx]] [microns [$die dy]] [expr {double([$die dx]) / [$die dy]}] $die_limit]
}

# Release 1.4's outline and pins in the wide-bucket derivative
if {$wide_outline} {
  set planned_die [dict get $plan wide outline die]
  set planned_core [dict get $plan wide outline core]
  set detail "[file tail $config_path]: DIE_AREA [setting DIE_AREA], CORE_AREA [setting CORE_AREA]"
  append detail ", PRE_FLOORPLAN_TCL '[setting PRE_FLOORPLAN_TCL]', plan die $planned_die, core $planned_core"
  check "flow outline setting" [expr {[same_box [setting DIE_AREA] $planned_die] \
    && [same_box [setting CORE_AREA] $planned_core] && [setting PRE_FLOORPLAN_TCL] eq ""}] $detail
  set footprint [dict get $plan wide footprint]
  check "flow pin setting" [expr {[file tail [setting FOOTPRINT_TCL]] eq $footprint && [setting IO_CONSTRAINTS] eq ""}] \
    "FOOTPRINT_TCL '[setting FOOTPRINT_TCL]', IO_CONSTRAINTS '[setting IO_CONSTRAINTS]', plan $footprint alone"
  set found_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [microns $value] }]
  set found_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [microns $value] }]
  check "outline" [expr {[same_box $found_die $planned_die] && [same_box $found_core $planned_core]}] \
    "die $found_die, core $found_core, plan die $planned_die, core $planned_core"
}

# Macros
set manufacturing [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
if {$design eq "rru_top"} {
  source [file join $flow_dir banks.tcl]
  foreach {row indices orientation} [dict get $plan bank_rows] {
    foreach index $indices {
      set bank_inst [bank_instance $index]
      dict set planned_orientation [$bank_inst getName] $orientation
      dict set bank_row [$bank_inst getName] $row
      dict set bank_index [$bank_inst getName] $index
    }
  }
} else {
  foreach inst $macros {
    dict set planned_orientation [$inst getName] [dict get $plan macro_orientations]
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % $manufacturing == 0 && $y % $manufacturing == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set orientation [$inst getOrient]
  set allowed [expr {[dict exists $planned_orientation $name] ? [dict get $planned_orientation $name] : "none"}]
  check "macro $name" [expr {$inside && $on_grid && $fixed && $orientation in $allowed}] \
    "inside core $inside, on grid $on_grid, status [$inst getPlacementStatus], orientation $orientation, plan [join $allowed { or }]"
}
proc boxes_overlap {first second} {
  expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
    && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}
set overlaps {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    if {[boxes_overlap [$first getBBox] [$second getBBox]]} {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
  foreach row [$block getRows] {
    if {[boxes_overlap [$row getBBox] [$first getBBox]]} {
      lappend overlaps "[$first getName] and row [$row getName]"
    }
  }
}
check "macro overlaps" [expr {![llength $overlaps]}] \
  [expr {[llength $overlaps] ? [join [lrange $overlaps 0 9] {; }] : "none among [llength $macros] macros and the rows"}]
set placement_error [catch {check_placement -verbose} message]
check "check_placement" [expr {!$placement_error}] [expr {$placement_error ? $message : "legal"}]

# Keep-outs
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x
        && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
      lappend crowded "[$inst getName] and row [$row getName]"
    }
  }
}
check "macro halos" [expr {![llength $crowded]}] [expr {[llength $crowded] ? "[llength $crowded] rows inside a halo, such as \
  [lrange $crowded 0 2]" : "no row within [microns $halo_x] x [microns $halo_y] um of a macro"}]

# Bank rows
# The floorplan places each bank at its slot from the die edge, channel and spine settings, and
# then moves it by less than half a track pitch to put its pins on the top's tracks. The
# tolerance is the largest such move in either direction.
if {$design eq "rru_top"} {
  set bank_master [[ord::get_db] findMaster rru_bank]
  set bank_width [$bank_master getWidth]
  set bank_height [$bank_master getHeight]
  set step(VERTICAL) 0
  set step(HORIZONTAL) 0
  for {set level 1} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    if {[$layer getDirection] eq "VERTICAL"} {
      set pitch [lindex [$grid getGridPatternX 0] 2]
    } else {
      set pitch [lindex [$grid getGridPatternY 0] 2]
    }
    set step([$layer getDirection]) [expr {max($step([$layer getDirection]), $pitch)}]
  }
  set shift_x [expr {$step(VERTICAL) / 2}]
  set shift_y [expr {$step(HORIZONTAL) / 2}]
  set channel [expr {round([dict get $plan bank_channel] * $dbu)}]
  set spine [expr {round([dict get $plan spine_height] * $dbu)}]
  set west [expr {round([setting DIE_EDGE_X] * $dbu)}]
  set south [expr {round([setting DIE_EDGE_Y] * $dbu)}]

  set site_width 0
  set row_height 0
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    break
  }
  set width [expr {4 * $bank_width + 3 * $channel + 2 * $west}]
  set height [expr {2 * $bank_height + $spine + 2 * $south}]
  set width [expr {($width + $site_width - 1) / $site_width * $site_width}]
  set height [expr {($height + $row_height - 1) / $row_height * $row_height}]
  check "die size" [expr {[$die dx] == $width && [$die dy] == $height}] \
    [format "%.3f x %.3f um, plan %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] [microns $width] [microns $height]]

  set banks_found [lsort -integer [dict values $bank_index]]
  check "bank count" [expr {$banks_found eq {0 1 2 3 4 5 6 7} && [llength $macros] == 8}] \
    "[llength $macros] macros, banks [join $banks_found {, }]"
  foreach {row indices orientation} [dict get $plan bank_rows] {
    set ordered {}
    foreach index $indices {
      set inst [bank_instance $index]
      set box [$inst getBBox]
      set slot_x [expr {$west + ($index % 4) * ($bank_width + $channel)}]
      set slot_y [expr {$row eq "south" ? $south : $south + $bank_height + $spine}]
      set moved_x [expr {[$box xMin] - $slot_x}]
      set moved_y [expr {[$box yMin] - $slot_y}]
      check "bank [$inst getName] placement" [expr {[$inst getOrient] eq $orientation \
        && abs($moved_x) <= $shift_x && abs($moved_y) <= $shift_y}] \
        [format "%s row, %s (plan %s), %.3f um east and %.3f um north of its slot at (%.3f, %.3f) um" $row \
          [$inst getOrient] $orientation [microns $moved_x] [microns $moved_y] [microns $slot_x] [microns $slot_y]]
      lappend ordered $inst
    }
    set widths {}
    set ok 1
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set gap [expr {[[[lindex $ordered $i] getBBox] xMin] - [[[lindex $ordered $i-1] getBBox] xMax]}]
      lappend widths [format %.3f [microns $gap]]
      if {abs($gap - $channel) > 2 * $shift_x} {
        set ok 0
      }
    }
    check "$row row channels" $ok "[join $widths {, }] um, plan [microns $channel] um"
  }
  if {$compact_outline} {
    set channel_max [dict get $plan compact channel_max]
    set all_widths {}
    foreach {row indices orientation} [dict get $plan bank_rows] {
      for {set i 1} {$i < [llength $indices]} {incr i} {
        set gap [expr {[[[bank_instance [lindex $indices $i]] getBBox] xMin] \
          - [[[bank_instance [lindex $indices $i-1]] getBBox] xMax]}]
        lappend all_widths [microns $gap]
      }
    }
    check "channels at most $channel_max um" [expr {[llength $all_widths] \
      && [tcl::mathfunc::max {*}$all_widths] <= $channel_max}] \
      "[join [lmap width $all_widths { format %.3f $width }] {, }] um between the banks of both rows"
  }
  set spine_gap [expr {[[[bank_instance 4] getBBox] yMin] - [[[bank_instance 0] getBBox] yMax]}]
  check "spine height" [expr {abs($spine_gap - $spine) <= 2 * $shift_y}] \
    [format "%.3f um between the rows, plan %.3f um" [microns $spine_gap] [microns $spine]]

  # Spine pins of each bank
  # The pins on the bank's own north edge must face the spine: the top edge of a south bank and
  # the bottom edge of a north bank.
  set spine_pins {}
  foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[[$mterm getBBox] yMax] >= $bank_height} {
      lappend spine_pins [$mterm getName]
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set row [dict get $bank_row [$inst getName]]
    set away {}
    foreach pin $spine_pins {
      set pin_box [[$inst findITerm $pin] getBBox]
      if {$row eq "south" ? [$pin_box yMax] < [$box yMax] : [$pin_box yMin] > [$box yMin]} {
        lappend away $pin
      }
    }
    check "bank [$inst getName] spine pins" [expr {[llength $spine_pins] && ![llength $away]}] \
      [expr {[llength $away] ? "[llength $away] of [llength $spine_pins] away from the spine, such as [lrange $away 0 2]" \
        : "[llength $spine_pins] pins face the spine from the $row row"}]
  }
}

# Pins
# The level's own pin script is run with the pin placer's constraints recorded instead of applied,
# so that each pin is held to the edge and span that the script gives it.
set pin_plan {}
set sides {left west right east top north bottom south}
foreach command {set_io_pin_constraint place_pin} {
  if {[llength [info commands ::$command]]} {
    rename ::$command ::planned_$command
  }
}
proc ::set_io_pin_constraint {args} {
  set names {}
  set region ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -pin_names { set names [lindex $args [incr i]] }
      -region { set region [lindex $args [incr i]] }
    }
  }
  if {![regexp {^(left|right|top|bottom):([-0-9.]+)-([-0-9.]+)$} $region -> side low high]} return
  foreach name $names {
    dict set ::pin_plan $name [list span [dict get $::sides $side] $low $high]
  }
}
proc ::place_pin {args} {
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -pin_name { set name [lindex $args [incr i]] }
      -layer { set layer [lindex $args [incr i]] }
      -location { lassign [lindex $args [incr i]] x y }
    }
  }
  dict set ::pin_plan $name [list point $layer $x $y]
}
foreach {name value} $settings {
  if {![info exists ::env($name)] && ![string match {*$(*} $value]} {
    set ::env($name) $value
  }
}
proc read_pin_plan {file} {
  source $file
}

# The wide-bucket derivative's plan is every signal pin of release 1.4's routed DEF, with its
# layer and shape as they stand there.
proc read_release_pins {file} {
  set def [open $file]
  set text [read $def]
  close $def
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [[ord::get_db_block] getDbUnitsPerMicron]} {
    error "$file has no UNITS line of this database's units"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "no PINS section in $file"
  }
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^\s*- (\S+)} $entry -> name]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> x y]
        || [llength [set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]]] != 6} {
      error "unparsed pin in $file: [string trim $entry]"
    }
    lassign $shapes - layer x0 y0 x1 y1
    dict set ::pin_plan [string map {"\\" ""} $name] \
      [list shape $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
}

if {$wide_outline} {
  if {[info exists ::env(RELEASE_PINS_DEF)]} {
    set release_pins $::env(RELEASE_PINS_DEF)
  } else {
    set release_pins [string map [list {$(PROJECT_DIR)} [file normalize [file join $flow_dir .. ..]]] \
      [setting RELEASE_PINS_DEF]]
  }
  set plan_error [catch {read_release_pins $release_pins} message]
  set plan_source "release 1.4's [file tail $release_pins] (RELEASE_PINS_DEF)"
} else {
  set plan_error [catch {read_pin_plan [file join $flow_dir pins.tcl]} message]
  set plan_source "[file tail $flow_dir]/pins.tcl"
}
foreach command {set_io_pin_constraint place_pin} {
  rename ::$command {}
  if {[llength [info commands ::planned_$command]]} {
    rename ::planned_$command ::$command
  }
}
check "pin plan" [expr {!$plan_error && [dict size $pin_plan]}] \
  [expr {$plan_error ? $message : "[dict size $pin_plan] pins placed by $plan_source"}]

proc pin_side {x0 y0 x1 y1} {
  set die [[ord::get_db_block] getDieArea]
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  return inside
}
set wrong {}
set unplanned {}
set unplaced {}
set high {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend high "$name on [$layer getName]"
  }
  if {![dict exists $pin_plan $name] && ![dict exists $pin_plan [string map {"\\" ""} $name]]} {
    lappend unplanned $name
    continue
  }
  set side [pin_side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set entry [dict get $pin_plan [expr {[dict exists $pin_plan $name] ? $name : [string map {"\\" ""} $name]}]]
  if {[lindex $entry 0] eq "shape"} {
    lassign $entry kind planned_layer x0 y0 x1 y1
    set planned_side [pin_side $x0 $y0 $x1 $y1]
    if {[$layer getName] ne $planned_layer || $side ne $planned_side
        || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1]} {
      lappend wrong [format "%s on %s %s at (%.3f, %.3f) (plan %s %s at (%.3f, %.3f))" $name $side [$layer getName] \
        $x $y $planned_side $planned_layer [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
    }
  } elseif {[lindex $entry 0] eq "span"} {
    lassign $entry kind planned_side low high_end
    set along [expr {$side in {west east} ? $y : $x}]
    if {$side ne $planned_side || $along < $low || $along > $high_end} {
      lappend wrong [format "%s on %s at %.3f (plan %s %s-%s)" $name $side $along $planned_side $low $high_end]
    }
  } else {
    lassign $entry kind planned_layer planned_x planned_y
    set point_x [expr {round($planned_x * $dbu)}]
    set point_y [expr {round($planned_y * $dbu)}]
    set planned_side [pin_side $point_x $point_y $point_x $point_y]
    set along [expr {$side in {west east} ? $y : $x}]
    set planned_along [expr {$side in {west east} ? $planned_y : $planned_x}]
    set half_width [microns [expr {($side in {west east} ? [$box dy] : [$box dx]) / 2}]]
    if {[$layer getName] ne $planned_layer || $side ne $planned_side || abs($along - $planned_along) > $half_width} {
      lappend wrong [format "%s on %s %s at (%.3f, %.3f) (plan %s %s at (%s, %s))" $name $side [$layer getName] $x $y \
        $planned_side $planned_layer $planned_x $planned_y]
    }
  }
}
check "pins placed" [expr {![llength $unplaced]}] "[llength $unplaced] without a shape[expr {[llength $unplaced] ? ": [lrange $unplaced 0 4]" : ""}]"
if {$wide_outline} {
  set ports [lmap bterm [$block getBTerms] { string map {"\\" ""} [$bterm getName] }]
  foreach name [dict keys $pin_plan] {
    if {$name ni $ports} {
      lappend wrong "$name is a pin of release 1.4 but not of this design"
    }
  }
}
if {[llength $wrong] || [llength $unplanned]} {
  set detail "[llength $wrong] off their plan, [llength $unplanned] not in the plan"
  if {[llength $wrong]} {
    append detail ", such as [join [lrange $wrong 0 2] {; }]"
  }
  if {[llength $unplanned]} {
    append detail ", unplanned [lrange $unplanned 0 4]"
  }
} elseif {$wide_outline} {
  set detail "every signal pin on release 1.4's layer, edge and shape"
} else {
  set detail "every signal pin on its planned edge and span"
}
check "pin sides" [expr {![llength $wrong] && ![llength $unplanned]}] $detail
check "pin layers" [expr {![llength $high]}] [expr {[llength $high] ? "above $top_layer: [lrange $high 0 4]" : "all on $top_layer or below"}]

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
set supply_layers [dict get $plan supply_layers]
check "grid layers" [expr {[lsort [dict keys $grid_layers]] eq [lsort $supply_layers]}] \
  "[lsort [dict keys $grid_layers]], plan [lsort $supply_layers]"

# Utilization
# Fill cells are left out, so that a finished layout reads as placed. Cells whose names match
# CHECK_EXCLUDE (spare_g* for the spare groups) are left out as well, and their share is added
# to the line.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set excluded_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$exclude ne "" && [string match $exclude [$inst getName]]} {
    set excluded_area [expr {$excluded_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
proc with_excluded {utilization base} {
  if {$::exclude eq ""} {
    return ""
  }
  format ", without %s (%.1f um2), %.2f%% with them" $::exclude $::excluded_area \
    [expr {$utilization + 100 * $::excluded_area / $base}]
}
if {$design eq "rru_top"} {
  # The top's cells live around the banks, so they are measured against the core less the banks
  # and held under the placement density.
  set limit [expr {100 * [setting PLACE_DENSITY]}]
  set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
  check "utilization" [expr {$utilization <= $limit}] \
    [format "%.2f%% of the core outside the banks (%.1f um2 of cells), limit %.0f%%%s" $utilization $cell_area $limit \
      [with_excluded $utilization [expr {$core_area - $macro_area}]]]
} elseif {$fixed_outline} {
  set limit [dict get $plan outline_utilization]
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  check "utilization" [expr {$utilization <= $limit}] \
    [format "%.2f%% of the fixed %.1f x %.1f um core, limit %.0f%%%s" $utilization \
      [microns [$core dx]] [microns [$core dy]] $limit [with_excluded $utilization $core_area]]
} elseif {$wide_outline} {
  set limit [dict get $plan wide utilization]
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  check "utilization" [expr {$utilization <= $limit}] \
    [format "%.2f%% of the fixed %.1f x %.1f um core%s, limit %.1f%%, release 1.4 %.2f%% without the spare groups" \
      $utilization [microns [$core dx]] [microns [$core dy]] [with_excluded $utilization $core_area] $limit \
      [dict get $plan wide release_utilization]]
} else {
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  check "utilization" [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.2f%% of a %.1f x %.1f um core, target %.0f%% within %.1f%s" $utilization \
      [microns [$core dx]] [microns [$core dy]] $target $tolerance [with_excluded $utilization $core_area]]
}

# Row density at the SRAM's pin edge
# A figure for the run records, not a check: the share of the rows taken by cells in the SRAM's
# channel (from its pin edge to the count regfile, below the regfiles' top), where the capture
# flops stand, and in a strip along the pin edge above the regfiles, where the write logic and
# the hold cells of wd_in stand.
proc boxes_area {x0 y0 x1 y1 box} {
  set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
  set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
proc row_density {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [boxes_area $x0 $y0 $x1 $y1 [$row getBBox]]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} continue
    set cells [expr {$cells + [boxes_area $x0 $y0 $x1 $y1 [$inst getBBox]]}]
  }
  if {$rows == 0} {
    return "no rows"
  }
  set dbu [$block getDbUnitsPerMicron]
  format "%.1f%% of %.1f um2 of rows (x %.2f to %.2f um, y %.2f to %.2f um)" [expr {100 * $cells / $rows}] \
    [expr {$rows / $dbu / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($y1) / $dbu}]
}
if {$wide_outline} {
  set srams [lmap inst $macros { if {[string match fakeram* [[$inst getMaster] getName]]} { set inst } else continue }]
  set regfiles [lmap inst $macros { if {[string match fakeregfile* [[$inst getMaster] getName]]} { set inst } else continue }]
  set counts [lmap inst $regfiles { if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { set inst } else continue }]
  if {[llength $srams] != 1 || [llength $counts] != 1 || [[lindex $srams 0] getOrient] ne "MY"} {
    check "row density regions" 0 "[llength $srams] bucket SRAMs and [llength $counts] count regfiles, plan one of each, the SRAM MY"
  } else {
    set sram_box [[lindex $srams 0] getBBox]
    set regfile_top [tcl::mathfunc::max {*}[lmap inst $regfiles { [$inst getBBox] yMax }]]
    set pin_edge [$sram_box xMax]
    set channel [row_density $pin_edge [$core yMin] [[[lindex $counts 0] getBBox] xMin] $regfile_top]
    set strip_width [expr {round([dict get $plan wide pin_strip] * $dbu)}]
    set strip [row_density $pin_edge $regfile_top [expr {$pin_edge + $strip_width}] [$sram_box yMax]]
    puts "Row density: SRAM channel $channel; [dict get $plan wide pin_strip] um strip along the pin edge above the regfiles $strip"
  }
}

# Scan chains
# Each chain is followed from scan_in[k] to scan_out[k] through buffers and inverters. It enters
# a scan flop at SI and leaves at QN, and it crosses a bank from one bit of its scan_in to the
# same bit of its scan_out. The flops invert, so a chain passes its input through unchanged only
# if its flops and inverters add up to an even number.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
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

# The next stage behind a net, as {kind object inversions}: the chain's scan_out port, a scan
# flop's SI pin or a bank's scan_in pin. Empty when the chain ends in anything else.
proc next_stage {net port} {
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets step]
    lassign $step net inversions
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} {
      return [list port $port $inversions]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        return [list flop $inst $inversions]
      }
      if {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
        return [list bank $iterm $inversions]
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
set chain_indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chain_indices $index
  }
}
set own_chains [dict get $plan scan_chains]
set missing [lmap index [dict keys $own_chains] { if {$index in $chain_indices} continue; set index }]
check "scan chain ports" [expr {![llength $missing]}] \
  "[llength $chain_indices] chains[expr {[llength $missing] ? ", no scan_in for [join $missing {, }]" : ""}]"
set chained 0
foreach index [lsort -integer $chain_indices] {
  set port "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clock [expr {[dict exists $own_chains $index] ? [dict get $own_chains $index] : ""}]
  set flops 0
  set crossed {}
  set foreign 0
  set inversions 0
  set seen {}
  set end ""
  while {$end eq ""} {
    set stage [next_stage $net $port]
    if {![llength $stage]} {
      set end "open after $flops flops"
      break
    }
    lassign $stage kind object passed
    incr inversions $passed
    if {$kind eq "port"} {
      set end "reaches $port"
    } elseif {[dict exists $seen $object]} {
      set end "loops"
    } elseif {$kind eq "flop"} {
      dict set seen $object 1
      incr flops
      incr inversions
      if {[clock_port [$object findITerm CLK]] ne $clock} {
        incr foreign
      }
      set net [[$object findITerm QN] getNet]
    } else {
      dict set seen $object 1
      set inst [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
      lappend crossed "[$inst getName] bit $bit"
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    }
  }
  set through [expr {$inversions % 2 == 0}]
  set path "$end, [expr {$through ? "passes its input through" : "inverts"}]"
  if {$clock ne ""} {
    incr chained $flops
    check "scan chain $index on $clock" [expr {[string match reaches* $end] && $flops > 0 && !$foreign \
      && ![llength $crossed] && $through}] "$flops flops, $foreign on another clock, [llength $crossed] banks, $path"
  } elseif {$design eq "rru_top"} {
    set bits [dict get $plan bank_chains]
    set planned "[[bank_instance [expr {$index / $bits}]] getName] bit [expr {$index % $bits}]"
    check "scan chain $index through a bank" [expr {[string match reaches* $end] && !$flops && $crossed eq [list $planned] \
      && $through}] "through [expr {[llength $crossed] ? [join $crossed {, }] : "no bank"}] (plan $planned), $flops flops, $path"
  } else {
    check "scan chain $index" 0 "not in the plan, $flops flops, $path"
  }
}
check "scan coverage" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains[expr \
  {$exclude ne "" ? ", $excluded_flops $exclude flops off them" : ""}]"

# Supplies
# Every supply pin of every instance is on a supply net, and each supply net is one connected grid.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins" [expr {![llength $open_pins]}] \
  [expr {[llength $open_pins] ? "[llength $open_pins] open, such as [lrange $open_pins 0 4]" : "all connected"}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set grid_error [catch {check_power_grid -net [$net getName]} message]
  check "grid [$net getName]" [expr {!$grid_error}] [expr {$grid_error ? $message : "connected"}]
}

if {$failures} {
  puts "Placed design checks: $failures failed"
  exit 1
}
puts "Placed design checks: all passed"
