# Pictures of the routed top: the whole die, and the clk tree alone

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set name [file rootname [file tail $::env(PICTURE_DEF)]]

# Die
# Rows, cell pins, supply nets and the lower metals would cover everything else, so they are
# left out. The picture is kept small, to a few hundred kB.
set plain [list -display_option [list Rows/$::env(PLACE_SITE) false] \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M3 M8 M9 V7 V8} {
  lappend plain -display_option [list Layers/$layer false]
}
save_image -width 700 {*}$plain $::env(PICTURE_DIR)/${name}_top.png

# Clock tree
# Only clock nets on M6 and M7 are drawn: the rise from the clk pin, the branches along the spine
# and the drops to the bank pins. The local trees below the taps run on the lower layers.
set clocks [list -display_option [list Rows/$::env(PLACE_SITE) false] \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Reset false}]
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V7 V8} {
  lappend clocks -display_option [list Layers/$layer false]
}
save_image -width 700 {*}$clocks $::env(PICTURE_DIR)/${name}_clock.png
