# Clock pads at the tree roots of the wide-bucket bank, then release 1.4's post-tree steps
#
# The top's spine trees and the bank's port budgets were balanced against release 1.4's clock
# insertion at the bank's port registers, and the derivative's ring_clk tree is shallower there.
# Buffers between the clock port and the tree's root bring its insertion back towards release
# 1.4's; every sink of the clock moves by the same delay.

set block [ord::get_db_block]
foreach {clock cell count} $::env(WIDE_CLOCK_PADS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "wide_cts_post: no net on port $clock"
  }
  lassign [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0 ] box
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location [list $x [expr {$y - 2.0}]] \
      -buffer_name ${clock}_pad -net_name ${clock}_pad
  }
  puts "Clock pads: $count $cell at the root of $clock"
}

source $::env(WIDE_POST_CTS_TCL)
