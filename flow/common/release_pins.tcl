# Signal pins as the release placed them
#
# A configuration that must drop into the release's floorplan takes every signal pin's layer and
# shape from the release's routed DEF (RELEASE_PINS_DEF) instead of placing pins of its own. The
# pins are fixed, so the flow's pin placement after global placement leaves them where they are
# put here. Supply pins come from the grid as before.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set def_file $::env(RELEASE_PINS_DEF)
set def_units [$block getDbUnitsPerMicron]

set text [read [open $def_file]]
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> release_units] || $release_units != $def_units} {
  error "release_pins: $def_file has no UNITS line matching $def_units"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_section]} {
  error "release_pins: no PINS section in $def_file"
}

# One entry per pin, from its leading dash to its closing semicolon
set placed 0
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins_section] {
  if {[string match "*+ SPECIAL*" $entry]} continue
  if {![regexp {^\s*- (\S+)} $entry -> name]} {
    error "release_pins: unparsed pin entry: $entry"
  }
  set name [string map {"\\" ""} $name]
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)} $entry -> x y orientation]} {
    error "release_pins: $name has no location in $def_file"
  }
  if {$orientation ne "N"} {
    error "release_pins: $name is placed $orientation, only N is handled"
  }
  set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
  if {[llength $shapes] == 0} {
    error "release_pins: $name has no shape in $def_file"
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "release_pins: $name is a pin of the release but not of this design"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach {- layer_name x1 y1 x2 y2} $shapes {
    set layer [$tech findLayer $layer_name]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
  $bpin setPlacementStatus FIRM
  incr placed
}

# Every signal port of the design must have found its pin.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "release_pins: no pin in $def_file for [join [lrange $missing 0 9] {, }]"
}
puts "Release pins: $placed signal pins from $def_file"
