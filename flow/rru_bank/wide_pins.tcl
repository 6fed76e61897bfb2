# Release 1.4's bank pins, copied shape for shape into the derivative's floorplan
#
# The top of release 1.4 is kept around the derivative's bank, so every signal pin keeps its
# layer, shape, edge and order exactly. The die is the same, so each pin is copied as it stands
# and fixed, and the flow's pin placement leaves it.

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set def_file $::env(RELEASE_PINS_DEF)

set text [read [open $def_file]]
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> release_units] || $release_units != $dbu} {
  error "wide_pins: $def_file has no UNITS line matching $dbu"
}
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (\d+) (\d+) \) ;} $text -> x0 y0 x1 y1]} {
  error "wide_pins: no DIEAREA in $def_file"
}
set die [$block getDieArea]
if {[list $x0 $y0 $x1 $y1] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
  error "wide_pins: the release's die ($x0 $y0 $x1 $y1) differs from this one"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_section]} {
  error "wide_pins: no PINS section in $def_file"
}

set copied 0
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins_section] {
  if {[string match "*+ SPECIAL*" $entry]} continue
  if {![regexp {^\s*- (\S+)} $entry -> name]} {
    error "wide_pins: unparsed pin entry: $entry"
  }
  set name [string map {"\\" ""} $name]
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)} $entry -> x y orientation]} {
    error "wide_pins: $name has no location in $def_file"
  }
  if {$orientation ne "N"} {
    error "wide_pins: $name is placed $orientation, only N is handled"
  }
  set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
  if {[llength $shapes] != 6} {
    error "wide_pins: $name has [expr {[llength $shapes] / 6}] shapes in $def_file, one is handled"
  }
  lassign $shapes - layer_name x1 y1 x2 y2

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "wide_pins: $name is a pin of the release but not of this design"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] \
    [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus FIRM
  incr copied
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
  error "wide_pins: no pin in $def_file for [join [lrange $missing 0 9] {, }]"
}
puts "Wide pins: $copied pins copied from $def_file"
