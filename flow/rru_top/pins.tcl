# Top pin sides

source [file join [file dirname [info script]] banks.tcl]

set block [ord::get_db_block]

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# West and east edges
# The lookup pins (101) and the staging manager's pins (117) stay within the spine's height,
# where they reach the port registers on M4 or M6 without crossing a bank. The pin placer then
# orders them after the registers. It could not fit bus groups of 32 bits or more into this band,
# so no group is set.
set spine_bottom [[[bank_instance 0] getBBox] yMax]
set spine_top [[[bank_instance 4] getBBox] yMin]
set band [um $spine_bottom]-[um $spine_top]
set_io_pin_constraint -pin_names [port_names {lkup_*}] -region left:$band
set_io_pin_constraint -pin_names [port_names {upd_* rdc_* rls_*}] -region right:$band

# South edge
# Clocks, resets, ring and scan pins sit at the middle of the south edge, in front of the channel
# between banks 1 and 2, so that their wires rise to the spine without crossing a bank.
set channel_west [[[bank_instance 1] getBBox] xMax]
set channel_east [[[bank_instance 2] getBBox] xMin]
set south [port_names {ring_clk rst_n ring_rst_n ring_in[*] ring_out[*] scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $south -region bottom:[um $channel_west]-[um $channel_east]

# Clock pin
# clk takes the middle of that channel on M7, the layer of the trunk that rises to the spine
# centre, at the trunk's width. The kit allows only the widths of its width table on M7
# (0.032, 0.16, 0.288 um and up), so the trunk takes 0.16 um where a plain wire has 0.032.
set tech [ord::get_db_tech]
set trunk_width [expr {round(0.16 * [$block getDbUnitsPerMicron])}]
set grid [$block findTrackGrid [$tech findLayer M7]]
lassign [$grid getGridPatternX 0] origin count step
set middle [expr {($channel_west + $channel_east) / 2}]
set track [expr {$origin + round(double($middle - $origin) / $step) * $step}]
place_pin -pin_name clk -layer M7 -location [list [um $track] 0] \
  -pin_size [list [um $trunk_width] [um [expr {4 * $trunk_width}]]] -force_to_die_boundary
