# Bank macros: bucket SRAMs on the west and east edges, regfiles along the far (south) edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc macro_width {cell} {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc sorted_cells {master} {
  lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] { get_full_name $cell }]
}

set buckets [sorted_cells fakeram_256x128]
set descriptors [sorted_cells fakeregfile_128x64]
set counts [sorted_cells fakeregfile_64x64]
if {[llength $buckets] != 2 || [llength $descriptors] != 2 || [llength $counts] != 1} {
  error "macro_place: expected 2 bucket SRAMs, 2 descriptor and 1 count regfile, found\
    [llength $buckets], [llength $descriptors] and [llength $counts]"
}

# Bucket SRAMs
# Pins face inward: the west SRAM (ways 0 to 3, the first by name) is mirrored, the east one is
# not. Both stand on the core's south edge, which leaves the spine side free for the port logic.
lassign $buckets bucket_west bucket_east
set bucket_width [macro_width [get_cells $bucket_west]]
place_macro -macro_name $bucket_west -location [list $core_x0 $core_y0] -orientation MY
place_macro -macro_name $bucket_east -location [list [expr {$core_x1 - $bucket_width}] $core_y0] -orientation R0

# Regfiles
# From west to east: count (MY), descriptor 0 (MY), descriptor 1 (R0). The two descriptor
# regfiles face each other across one channel, which their common read address feeds, and the count
# regfile faces the back of descriptor 0 across a second channel. The four gaps between the
# SRAMs and regfiles are equal, and the open strip above the regfiles carries the east-west
# wiring between the two compare halves.
set regfiles [list [lindex $counts 0] MY [lindex $descriptors 0] MY [lindex $descriptors 1] R0]
set free_width [expr {$core_x1 - $core_x0 - 2 * $bucket_width}]
foreach {name orientation} $regfiles {
  set free_width [expr {$free_width - [macro_width [get_cells $name]]}]
}
set gap [expr {$free_width / 4}]
set position [expr {$core_x0 + $bucket_width + $gap}]
foreach {name orientation} $regfiles {
  place_macro -macro_name $name -location [list $position $core_y0] -orientation $orientation
  set position [expr {$position + [macro_width [get_cells $name]] + $gap}]
}

# Fix the macros
foreach name [concat $buckets $descriptors $counts] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Room for hold cells at the macro pins
# Each macro input needs about 20 ps more hold at the fast corner than a flop gives, which can
# take up to five buffers. A soft blockage along the pin edge, just outside the row halo, keeps
# global placement out of an area that holds five BUFx2 for each input, and the legalizer may
# still put the hold cells there later.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)
foreach name [concat $buckets $descriptors $counts] {
  set inst [$block findInst $name]
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![regexp {clk$} [$mterm getName]]} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  set width [expr {5 * $inputs * $buffer_area / $height}]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  if {$pins_east} {
    set x0 [expr {double([$box xMax]) / $dbu + $halo}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {double([$box xMin]) / $dbu - $halo}]
    set x0 [expr {$x1 - $width}]
  }
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [$box yMin] [expr {round($x1 * $dbu)}] [$box yMax]]
  $blockage setSoft
  puts [format "Hold room: %s, %d inputs, %.2f um on its %s side" $name $inputs $width \
    [expr {$pins_east ? "east" : "west"}]]
}
