# Trial route of the placed bank, read at the SRAM's pin edge
#
# Global and detailed routing of the placed database, before the clock tree: every net as it
# stands after placement, the clock nets unbuffered on the clock layers. Nothing is repaired and
# nothing is written back to the flow; the result is a figure for the run records. The report
# gives the global route's overflow, the router's violations in all and in two regions, the
# SRAM's channel (from its pin edge to the count regfile, below the regfiles' top) and the strip
# of TRIAL_STRIP um along the pin edge above the regfiles, with the global route's overflowing
# cells in each.
#
# Inputs (environment): TRIAL_DB (the placed database), TRIAL_DIR (reports), TRIAL_STRIP (um),
# the flow's PLATFORM_DIR, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER.

foreach name {TRIAL_DB TRIAL_DIR TRIAL_STRIP PLATFORM_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    error "route_placed: $name is not set"
  }
}
set out $::env(TRIAL_DIR)
file mkdir $out
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Regions
set srams {}
set counts {}
set regfile_top ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    lappend srams $inst
  } elseif {[string match fakeregfile* $master]} {
    set top [[$inst getBBox] yMax]
    if {$regfile_top eq "" || $top > $regfile_top} {
      set regfile_top $top
    }
    if {$master eq "fakeregfile_64x64"} {
      lappend counts $inst
    }
  }
}
if {[llength $srams] != 1 || [llength $counts] != 1 || [[lindex $srams 0] getOrient] ne "MY"} {
  error "route_placed: [llength $srams] bucket SRAMs and [llength $counts] count regfiles, plan one of each, the SRAM MY"
}
set sram_box [[lindex $srams 0] getBBox]
set pin_edge [$sram_box xMax]
set regions [dict create \
  channel [list $pin_edge [$core yMin] [[[lindex $counts 0] getBBox] xMin] $regfile_top] \
  strip [list $pin_edge $regfile_top [expr {$pin_edge + round($::env(TRIAL_STRIP) * $dbu)}] [$sram_box yMax]]]
proc in_region {region x y} {
  lassign $region x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc microns {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Global route
# The platform's layers and adjustment, as the flow's global route stage takes them.
source $::env(PLATFORM_DIR)/fastroute.tcl
pin_access
set congestion $out/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
set overflow_cells [dict create all 0 channel 0 strip 0]
if {[file exists $congestion]} {
  set text [read [open $congestion]]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    dict incr overflow_cells all
    foreach name {channel strip} {
      if {[in_region [dict get $regions $name] $x $y]} {
        dict incr overflow_cells $name
      }
    }
  }
  if {[dict get $overflow_cells all] == 0 && [string length [string trim $text]] > 0} {
    error "route_placed: $congestion holds text but no bbox was parsed"
  }
}

# Detailed route
set drc $out/route_drc.rpt
file delete $drc
detailed_route -output_drc $drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set markers [dict create all 0 channel 0 strip 0]
set types [dict create]
if {[file exists $drc]} {
  set text [read [open $drc]]
  foreach entry [regexp -all -inline {violation type: [^\n]*\n(?:[^\n]*\n)*?\s*bbox = \([^\n]*} $text] {
    if {![regexp {violation type: ([^\n]*)} $entry -> type] ||
        ![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $entry -> x0 y0 x1 y1]} {
      error "route_placed: unparsed marker in $drc: $entry"
    }
    dict incr types [string trim $type]
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    dict incr markers all
    foreach name {channel strip} {
      if {[in_region [dict get $regions $name] $x $y]} {
        dict incr markers $name
      }
    }
  }
  set entries [regexp -all {violation type:} $text]
  if {$entries != [dict get $markers all]} {
    error "route_placed: $entries markers in $drc, [dict get $markers all] parsed"
  }
}

set report [open $out/route_placed.txt w]
foreach channel [list stdout $report] {
  puts $channel "Trial route of [file tail $::env(TRIAL_DB)] ([$block getName])"
  foreach name {channel strip} {
    lassign [dict get $regions $name] x0 y0 x1 y1
    puts $channel "Region $name: x [microns $x0] to [microns $x1] um, y [microns $y0] to [microns $y1] um"
  }
  puts $channel "Global route overflowing cells: [dict get $overflow_cells all] in all, [dict get $overflow_cells channel] in the SRAM channel, [dict get $overflow_cells strip] in the strip"
  puts $channel "Router violations: [dict get $markers all] in all, [dict get $markers channel] in the SRAM channel, [dict get $markers strip] in the strip"
  dict for {type count} $types {
    puts $channel "  $type: $count"
  }
}
close $report
