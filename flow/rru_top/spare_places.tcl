# The top's named places for spare groups: the west and east port registers, the credit and
# release logic, the ring node (on ring_clk) and each spine column, where global placement put
# them, one group each.
proc spare_places {} {
  set places {}
  set sets [list \
    west_ports clk [spare_port_registers * west] \
    east_ports clk [spare_port_registers * east] \
    credit clk [spare_registers g_credit*] \
    release clk [concat [spare_registers release_*] [spare_registers rls_*]] \
    ring_node ring_clk [spare_registers u_ring_node.*]]
  for {set column 0} {$column < 4} {incr column} {
    lappend sets column_$column clk [spare_registers_under "g_column\\\[$column\\\]."]
  }
  foreach {name clock registers} $sets {
    lassign [spare_centre $registers] x y
    puts [format "Spare place %s: %d registers about %.2f %.2f" $name [llength $registers] $x $y]
    lappend places [list $name $clock $x $y]
  }
  return $places
}
