# The bank's named places for spare groups: where the queue, the count logic, each end of the
# release chain and the ring node landed in global placement. Each gets a group of its own, on
# ring_clk for the ring node and on clk for the others.
proc spare_places {} {
  set places {}
  foreach {name registers} [list \
      queue [spare_registers u_queue.*] \
      count [spare_registers u_count.*] \
      chain_in [spare_port_registers chain_in*] \
      chain_out [spare_port_registers chain_out*] \
      ring_node [spare_registers u_ring_node.*]] {
    lassign [spare_centre $registers] x y
    set clock [expr {$name eq "ring_node" ? "ring_clk" : "clk"}]
    puts [format "Spare place %s: %d registers about %.2f %.2f" $name [llength $registers] $x $y]
    lappend places [list $name $clock $x $y]
  }
  return $places
}
