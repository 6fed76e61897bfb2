# Pictures of a level: the layout, and for a placed level the estimated routing congestion (RUDY)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set name [file rootname [file tail $::env(PICTURE_DEF)]]

# The rows, the cell pins and the M1 and M2 rails would cover the cells, so only the cell
# outlines and the M5 straps are left. A routed level also loses its M3 wires, and is drawn
# smaller, to keep the picture to a few hundred kB.
set routed [info exists ::env(PICTURE_ROUTED)]
set hidden [expr {$routed ? {M1 M2 M3} : {M1 M2}}]
set plain [list -display_option [list Rows/$::env(PLACE_SITE) false] -display_option {Misc/Instances/Pins false}]
foreach layer $hidden {
  lappend plain -display_option [list Layers/$layer false]
}
save_image -width [expr {$routed ? 520 : 900}] {*}$plain $::env(PICTURE_DIR)/$name.png
if {!$routed} {
  save_image -width 700 {*}$plain -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $::env(PICTURE_DIR)/${name}_congestion.png
}
