# Pictures of a placed level: the layout, and the estimated routing congestion (RUDY) over it

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set name [file rootname [file tail $::env(PICTURE_DEF)]]

save_image -width 1600 $::env(PICTURE_DIR)/$name.png
save_image -width 1600 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(PICTURE_DIR)/${name}_congestion.png
