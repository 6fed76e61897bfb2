# Pictures of the placed top: the whole die, and the spine around its centre

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set name [file rootname [file tail $::env(PICTURE_DEF)]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The M8 and M9 straps cover the whole die, and rows, rails and cell pins cover the spine, so
# all of them are left out. Cells, banks, pins and signal wires stay.
set plain [list -display_option [list Rows/$::env(PLACE_SITE) false] \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M8 M9 V7 V8} {
  lappend plain -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$plain $::env(PICTURE_DIR)/${name}_top.png

# Spine close-up
# The middle third of the die, from the lower edge of the south banks' top quarter to the
# matching height in the north row, with the channel between banks 1 and 2 at its centre.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set half_width [expr {[$die dx] / 6.0 / $dbu}]
set half_height [expr {[$die dy] / 8.0 / $dbu}]
save_image -width 900 {*}$plain \
  -area [list [expr {$middle_x - $half_width}] [expr {$middle_y - $half_height}] \
    [expr {$middle_x + $half_width}] [expr {$middle_y + $half_height}]] \
  $::env(PICTURE_DIR)/${name}_spine.png
