# Route again the nets whose wires come too close to a macro's obstruction at its pin edge
#
# The regfiles' M4 obstruction stops 0.1 um inside the outline, where their pins sit. The router
# holds a wire or via there to the minimum spacing from it, but the obstruction is a wide shape,
# and sign-off's routing check applies the wide spacing. Each named net loses its wires, the strip
# between the obstruction and the outline is blocked on M4 and V4 above and below each of the
# net's macro pins, the net is routed again, and the blockages go. A gap of 72 nm is left open on
# each side of the pin: at 24 and 48 nm the router found the blockage itself too close to the
# pin.

read_db $::env(ROUTE_FIX_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(ROUTE_FIX_THREADS)
source $::env(FASTROUTE_TCL)

set reach [expr {round(0.6 * $dbu)}]
set keep [expr {round(0.072 * $dbu)}]

# Outline edge and obstruction edge on M4 at the side of the pin
proc pin_strip {inst pin} {
  set box [$inst getBBox]
  set east [expr {abs([$pin xMax] - [$box xMax]) < abs([$pin xMin] - [$box xMin])}]
  set edge [expr {$east ? [$box xMax] : [$box xMin]}]
  set inner $edge
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "M4"} continue
    set rect [odb::Rect]
    $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    [$inst getTransform] apply $rect
    set inner [expr {$east ? min($inner, [$rect xMax]) : max($inner, [$rect xMin])}]
  }
  return [lsort -integer [list $inner $edge]]
}

global_route -start_incremental
set blockages {}
set nets {}
foreach name $::env(ROUTE_FIX_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "macro_edge_route: no net $name"
  }
  set pins 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set pin [$iterm getBBox]
    lassign [pin_strip $inst $pin] left right
    if {$right <= $left} {
      error "macro_edge_route: [$inst getName] has no strip outside its M4 obstruction"
    }
    foreach layer_name {M4 V4} {
      set layer [$tech findLayer $layer_name]
      lappend blockages [odb::dbObstruction_create $block $layer $left [expr {[$pin yMax] + $keep}] \
        $right [expr {[$pin yMax] + $reach}]]
      lappend blockages [odb::dbObstruction_create $block $layer $left [expr {[$pin yMin] - $reach}] \
        $right [expr {[$pin yMin] - $keep}]]
    }
    incr pins
    puts "macro_edge_route: $name at [$inst getName] [[$iterm getMTerm] getName], strip\
      [expr {$left / double($dbu)}] to [expr {$right / double($dbu)}] um"
  }
  if {$pins == 0} {
    error "macro_edge_route: $name has no macro pin"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets $net
}
global_route -end_incremental
detailed_route -output_drc $::env(ROUTE_FIX_REPORT) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {[file exists $::env(ROUTE_FIX_REPORT)] && [file size $::env(ROUTE_FIX_REPORT)] > 0} {
  error "macro_edge_route: the route left markers, see $::env(ROUTE_FIX_REPORT)"
}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "macro_edge_route: [$net getName] was not routed again"
  }
}
write_db $::env(ROUTE_FIX_OUT)
puts "macro_edge_route: [llength $nets] nets routed again, [llength $blockages] blockages taken out"
