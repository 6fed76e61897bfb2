# Clock arrival at the spare flops against the registers of their clock, at one corner
#
# The groups' clock gates have both enables tied low, so the timer stops their clock and the spare
# flops read as unclocked. For this report only, each gate's enable is moved off its tie onto a
# net of its own, which lets the clock through as it would after a fix. Nothing is written back.

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set gates 0
foreach inst [$block getInsts] {
  if {![string match spare_g*_icg [$inst getName]]} continue
  set enable [$inst findITerm ENA]
  $inst setDoNotTouch 0
  [$enable getNet] setDoNotTouch 0
  $enable disconnect
  $enable connect [odb::dbNet_create $block "[$inst getName]_enable_probe"]
  incr gates
}
if {!$gates} {
  error "spare_clock_arrival: no spare clock gate in $::env(CHECK_DB)"
}

read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  format "%d pins, %.1f to %.1f ps, mean %.1f ps" [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] $mean
}

foreach clock [all_clocks] {
  set registers {}
  set spares {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {[string match spare_g* [get_full_name $pin]]} {
      lappend spares $arrival
    } elseif {![regexp {^(ICG|fake)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $arrival
    }
  }
  if {![llength $spares]} continue
  puts "Clock [get_name $clock] at $::env(CHECK_CORNER): registers [summary $registers]; spare flops [summary $spares]"
}
