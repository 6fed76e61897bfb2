# Macro clock pins off the clock nets before the tree is built
#
# The tree builder gives macros a tree of their own, which clocks an SRAM well ahead of the flops
# that drive it and costs hold cells at every macro input. The pins are taken off here, and
# cts_post.tcl hangs them on the register tree.

set block [ord::get_db_block]

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}

set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Macro clock pins taken off the tree: [llength $::detached_clock_pins]"
