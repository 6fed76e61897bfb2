# Bank outline from the netlist, sized with the scan flops that the floorplan swaps in

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell and macro area
# Each DFFHQNx<n> is counted at the area of the SDFHx<n> of its Vt that replaces it.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Port buffers
# Global placement puts a buffer on every signal port.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr port_count
  }
}
set buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_R]]
set port_buffer_area [expr {$port_count * $buffer_area}]

# Core size
# A square core whose cells, taps and macros fill BANK_UTILIZATION of it. Taps come at the ends
# of each row piece and every 2 x TAP_DISTANCE along it, and each of the five macros cuts about
# a third of the rows into one more piece, so the estimate is refined once from a first outline.
set target $::env(BANK_UTILIZATION)
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set fixed_area [expr {$cell_area + $macro_area + $port_buffer_area}]
set side [expr {sqrt($fixed_area / $target)}]
for {set pass 0} {$pass < 2} {incr pass} {
  set rows [expr {int($side / $row_height)}]
  set taps_per_row [expr {2 + ceil($side / (2.0 * $::env(TAP_DISTANCE))) + 2 * 5 / 3.0}]
  set tap_total [expr {$rows * $taps_per_row * $tap_area}]
  set side [expr {sqrt(($fixed_area + $tap_total) / $target)}]
}

# Snap to the site grid
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set margin $::env(OUTLINE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: %d flops counted as scan flops, cells %.1f um2, port buffers %.1f um2, taps about %.1f um2, macros %.1f um2" \
  $flop_count $cell_area $port_buffer_area $tap_total $macro_area]
puts [format "Outline: core %.3f x %.3f um for %.0f%% utilization, die %.3f x %.3f um" \
  $core_width $core_height [expr {100 * $target}] $die_width $die_height]
