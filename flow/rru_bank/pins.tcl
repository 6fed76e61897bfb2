# Bank pin sides and groups, in the bank's own frame

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Spine edge
# The north edge faces the spine in both rows, since the north row is placed R180. Clock and
# resets sit at its middle, above the bank's clock tap. Lookup and result, the latency-fixed
# path, flank them, and the other interfaces lie further out, in this order from west to east.
set spine_groups {
  scan      {scan_en scan_in[*] scan_out[*]}
  update    {upd_valid upd_data[*] upd_credit}
  lookup    {lkup_valid lkup_bucket[*] lkup_key[*]}
  clock     {clk ring_clk core_rst_n ring_rst_n}
  result    {rslt_kind[*] rslt_buf[*] rslt_page[*] rslt_slc[*]}
  decrement {dec_valid dec_buf[*] dec_credit}
  status    {cnt_high slot_req init_done}
}

# The pitch is set by the longer side, so the clock group lands on the middle of the edge.
set west_count 0
set east_count 0
set side west
dict for {group patterns} $spine_groups {
  set count [llength [port_names $patterns]]
  dict set group_count $group $count
  if {$group eq "clock"} {
    set side east
  } elseif {$side eq "west"} {
    incr west_count $count
  } else {
    incr east_count $count
  }
}
set clock_width 2.0
set edge_keepout 2.0
set middle [expr {$die_width / 2}]
set pitch [expr {($middle - $clock_width / 2 - $edge_keepout) / max($west_count, $east_count)}]

set position [expr {$middle - $clock_width / 2 - $west_count * $pitch}]
dict for {group patterns} $spine_groups {
  if {$group eq "clock"} {
    set width $clock_width
  } else {
    set width [expr {[dict get $group_count $group] * $pitch}]
  }
  set names [port_names $patterns]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $position [expr {$position + $width}]]
  set_io_pin_constraint -pin_names $names -group -order
  set position [expr {$position + $width}]
}

# Release chain and ring
# The chain and the ring run east to west through a row of banks, so they come in on the east
# edge and leave on the west edge, at the same height so that neighbours meet straight across the
# channel. The bucket SRAMs stand on both edges from the core's south edge up, so the band starts
# above them.
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set core [$block getCoreArea]
set sram_top [expr {double([$core yMin] + [$sram_master getHeight]) / $dbu + $::env(MACRO_ROWS_HALO_Y)}]
set band_bottom [expr {$sram_top + $edge_keepout}]
set band [format "%.3f-%.3f" $band_bottom [expr {$die_height - $edge_keepout}]]

set chain_in [port_names {chain_in_valid chain_in_buf[*] ring_in[*]}]
set chain_out [port_names {chain_out_valid chain_out_buf[*] ring_out[*]}]
set_io_pin_constraint -pin_names $chain_in -region right:$band
set_io_pin_constraint -pin_names $chain_in -group -order
set_io_pin_constraint -pin_names $chain_out -region left:$band
set_io_pin_constraint -pin_names $chain_out -group -order
