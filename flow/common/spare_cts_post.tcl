# After the tree: the spare groups' flops, clock gates and gated clock nets are held too, then
# the level's own post-tree steps run (SPARE_POST_CTS_TCL)
#
# The tree builder reconnects the clock pins of every sink, so these cells stay free of
# dont_touch until it has run (spare_place.tcl holds the rest of each group from placement on).

set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[string match spare_g*_gclk [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Spare flops and clock gates held after the tree: $held"
source $::env(SPARE_POST_CTS_TCL)
