# Checks of a placed level for CI: constraints in one mode, macro placement and supplies.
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
set setup_file [open check_setup_$::env(SIGNOFF_MODE).txt]
set setup_lines [split [string trim [read $setup_file]] "\n"]
close $setup_file
set unconstrained [lsearch -all -inline $setup_lines "*unconstrained endpoint*"]
set other [lsearch -all -inline -not [lsearch -all -inline $setup_lines "Warning*"] "*unconstrained endpoint*"]
check "unconstrained endpoints" [expr {![llength $unconstrained]}] \
  [expr {[llength $unconstrained] ? [join $unconstrained {; }] : "none"}]
check "check_setup" [expr {![llength $other]}] [expr {[llength $other] ? [join $other {; }] : "clean"}]

# Macros
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set manufacturing [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % $manufacturing == 0 && $y % $manufacturing == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set orientation [$inst getOrient]
  check "macro $name" [expr {$inside && $on_grid && $fixed && $orientation in {R0 MY}}] \
    "inside core $inside, on grid $on_grid, status [$inst getPlacementStatus], orientation $orientation"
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
