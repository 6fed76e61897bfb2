# Setup and hold repair, with the HB delay cells freed for hold alone
#
# The platform bars every *xp* cell, and with them the HB delay cells. An HB cell adds about
# 40 ps at FF in the area of one small buffer, where plain buffers would take several for each
# macro input, so hold repair may use them. Setup repair and sizing may not.
proc repair_hold {margin args} {
  set delay_cells [get_lib_cells */HB*xp67_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$args -verbose
  set_dont_use $delay_cells
}

proc repair_setup_and_hold {} {
  repair_timing_helper -setup
  repair_hold $::env(HOLD_SLACK_MARGIN)
}

# Worst setup slack at the slow corner and worst hold slack at the fast one, for the stage log
proc report_repair {title} {
  puts "== $title"
  foreach corner {slow fast} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
