# Release 1.0's top pins, moved with their edges into the derivative's smaller die
#
# The chip connects to the same pins in the same order, so every signal pin keeps its layer,
# shape and order and moves by one offset for its edge: west and east pins down with the spine,
# east pins onto the new east edge as well, and south pins west with the channel between banks 1
# and 2. The offsets come from the release's bank positions (RELEASE_PINS_DEF) and from the bank
# rows that floorplan.tcl will build here. Each pin is then put on the nearest track of its layer
# and fixed, so the flow's pin placement leaves it.

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set def_file $::env(RELEASE_PINS_DEF)

set text [read [open $def_file]]
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> release_units] || $release_units != $dbu} {
  error "compact_pins: $def_file has no UNITS line matching $dbu"
}
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> release_width release_height]} {
  error "compact_pins: no DIEAREA in $def_file"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_section]} {
  error "compact_pins: no PINS section in $def_file"
}
foreach index {2 4} {
  if {![regexp "\n\\s*- u_bank_$index rru_bank \\+ (?:FIXED|PLACED) \\( (\\d+) (\\d+) \\)" $text -> x y]} {
    error "compact_pins: no u_bank_$index in $def_file"
  }
  set release_bank($index) [list $x $y]
}

# Edge offsets
# Bank 2 stands east of the channel that the south pins face, and bank 4's south edge is the
# spine's north edge. Both are placed here as floorplan.tcl places them.
set bank [$db findMaster rru_bank]
set die [$block getDieArea]
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set bank_2_x [expr {round($::env(DIE_EDGE_X) * $dbu) + 2 * ([$bank getWidth] + $channel)}]
set bank_4_y [expr {round($::env(DIE_EDGE_Y) * $dbu) + [$bank getHeight] + round($::env(SPINE_HEIGHT) * $dbu)}]
set spine_shift [expr {$bank_4_y - [lindex $release_bank(4) 1]}]
set offsets [dict create \
  west  [list 0 $spine_shift] \
  east  [list [expr {[$die xMax] - $release_width}] $spine_shift] \
  south [list [expr {$bank_2_x - [lindex $release_bank(2) 0]}] 0] \
  north [list 0 [expr {[$die yMax] - $release_height}]]]
dict for {edge offset} $offsets {
  puts [format "Compact pins: %s edge moved by (%.3f, %.3f) um" $edge \
    [expr {double([lindex $offset 0]) / $dbu}] [expr {double([lindex $offset 1]) / $dbu}]]
}

# Pin bands
# West and east pins must stay within the spine's height and south pins within the channel
# between banks 1 and 2. floorplan.tcl may still move each bank by up to half an M4 or M5 track
# (24 nm) to put its pins on the top's tracks, and release 1.0's outermost pins stood 24 nm inside
# its bands, so a pin that a pure offset would leave within 24 nm of a band's end is moved inward
# by whole tracks.
set allowance 24
set bank_0_top [expr {round($::env(DIE_EDGE_Y) * $dbu) + [$bank getHeight]}]
set bank_1_east [expr {$bank_2_x - $channel}]
set bands [dict create \
  west  [list [expr {$bank_0_top + $allowance}] [expr {$bank_4_y - $allowance}]] \
  east  [list [expr {$bank_0_top + $allowance}] [expr {$bank_4_y - $allowance}]] \
  south [list [expr {$bank_1_east + $allowance}] [expr {$bank_2_x - $allowance}]]]

# Nearest track of a layer to a coordinate across the layer's direction
proc on_track {layer centre} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  expr {$origin + round(double($centre - $origin) / $step) * $step}
}

# A pin's position along its edge, moved inward by whole tracks of its layer until its shape lies
# in the band
proc inside_band {layer position low high band} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  lassign $band band_low band_high
  while {$position + $high > $band_high} {
    set position [expr {$position - $step}]
  }
  while {$position + $low < $band_low} {
    set position [expr {$position + $step}]
  }
  if {$position + $high > $band_high} {
    error "compact_pins: no track of [$layer getName] fits in the band $band_low to $band_high"
  }
  list $position
}

# Pins
set moved [dict create west 0 east 0 south 0 north 0]
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins_section] {
  if {[string match "*+ SPECIAL*" $entry]} continue
  if {![regexp {^\s*- (\S+)} $entry -> name]} {
    error "compact_pins: unparsed pin entry: $entry"
  }
  set name [string map {"\\" ""} $name]
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)} $entry -> x y orientation]} {
    error "compact_pins: $name has no location in $def_file"
  }
  if {$orientation ne "N"} {
    error "compact_pins: $name is placed $orientation, only N is handled"
  }
  set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
  if {[llength $shapes] != 6} {
    error "compact_pins: $name has [expr {[llength $shapes] / 6}] shapes in $def_file, one is handled"
  }
  lassign $shapes - layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]

  # The edge is the one that the shape touches.
  if {$x + $x1 <= 0} {
    set edge west
  } elseif {$x + $x2 >= $release_width} {
    set edge east
  } elseif {$y + $y1 <= 0} {
    set edge south
  } elseif {$y + $y2 >= $release_height} {
    set edge north
  } else {
    error "compact_pins: $name touches no edge of the release's die"
  }
  lassign [dict get $offsets $edge] dx dy
  set x [expr {$x + $dx}]
  set y [expr {$y + $dy}]
  if {$edge in {west east}} {
    set y [expr {[on_track $layer [expr {$y + ($y1 + $y2) / 2}]] - ($y1 + $y2) / 2}]
    lassign [inside_band $layer $y $y1 $y2 [dict get $bands $edge]] y
  } elseif {$edge eq "south"} {
    set x [expr {[on_track $layer [expr {$x + ($x1 + $x2) / 2}]] - ($x1 + $x2) / 2}]
    lassign [inside_band $layer $x $x1 $x2 [dict get $bands $edge]] x
  } else {
    set x [expr {[on_track $layer [expr {$x + ($x1 + $x2) / 2}]] - ($x1 + $x2) / 2}]
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "compact_pins: $name is a pin of the release but not of this design"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  dict incr moved $edge
}

# Every signal port must have found its pin.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "compact_pins: no pin in $def_file for [join [lrange $missing 0 9] {, }]"
}
puts "Compact pins: [join [lmap {edge count} $moved {format {%d %s} $count $edge}] {, }] from $def_file"
