# The bank's named places for spare groups: where the queue, the count logic and each end of the
# release chain landed in global placement. Each gets a group of its own on clk.
proc spare_places {} {
  set places {}
  foreach {name registers} [list \
      queue [spare_registers u_queue.*] \
      count [spare_registers u_count.*] \
      chain_in [spare_port_registers chain_in*] \
      chain_out [spare_port_registers chain_out*]] {
    lassign [spare_centre $registers] x y
    puts [format "Spare place %s: %d registers about %.2f %.2f" $name [llength $registers] $x $y]
    lappend places [list $name clk $x $y]
  }
  return $places
}
