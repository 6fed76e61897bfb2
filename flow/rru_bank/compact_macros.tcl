# Compact bank macros: the release's arrangement with channels sized by their pin edges, hold room
# sized from the release's hold cells, and guide regions for the compare halves

source [file join [file dirname [info script]] macro_place.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

proc microns {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Side of a macro that its pins face: the masters have their pins on the west edge, and MY
# mirrors them to the east.
proc pin_side {inst} {
  expr {[$inst getOrient] eq "MY" ? "east" : "west"}
}

# Regfile channels
# macro_place.tcl leaves four equal channels between the SRAMs and the regfiles. The channel
# between the two descriptor regfiles takes both their pin edges (424 pins on M4), and in the
# first compact route, at 6.7 um of rows, its pins could not be reached without vias that broke
# spacing to the regfiles' own M4 supply straps. The channels are sized by the pin edges that
# open into them instead: one share each for the west SRAM's, the count regfile's and the east
# SRAM's, two for the descriptor pair's.
set core [$block getCoreArea]
set regfiles [list u_count.u_regfile.u_macro {u_desc.g_regfile[0].u_regfile.u_macro} \
  {u_desc.g_regfile[1].u_regfile.u_macro}]
set shares {1 1 2 1}
set free_width [expr {[$core dx]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set free_width [expr {$free_width - [[$inst getBBox] dx]}]
  }
}
set share [expr {$free_width / 5.0}]

# The regfiles' M4 pins are 24 nm wide at the edge, and every fourth one lies level with one of
# the regfile's own M4 supply straps, which starts 24 nm inside. Where an M3 track crosses a pin,
# the router reaches it by a via whose M4 enclosure broke spacing to that strap, which it could
# not clear on the lowest pin in the second compact route. Each regfile is therefore moved by up
# to a track so that its pin column falls between two M3 tracks, and the pins are reached along
# M4 from the channel.
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_step
proc clear_of_tracks {x origin step} {
  set phase [expr {($x - $origin) % $step}]
  expr {$x + (6 - $phase + $step) % $step}
}
set position [expr {[[[$block findInst {g_half[0].u_ram.u_macro}] getBBox] xMax]}]
foreach name $regfiles gap [lrange $shares 0 2] {
  set inst [$block findInst $name]
  set position [expr {$position + round($gap * $share)}]
  set width [[$inst getBBox] dx]
  if {[$inst getOrient] eq "MY"} {
    set position [expr {[clear_of_tracks [expr {$position + $width - 24}] $m3_origin $m3_step] + 24 - $width}]
  } else {
    set position [clear_of_tracks $position $m3_origin $m3_step]
  }
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [expr {$position / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}]] \
    -orientation [$inst getOrient]
  $inst setPlacementStatus FIRM
  set position [expr {[[$inst getBBox] xMax]}]
  puts "Regfile channels: $name at [microns [[$inst getBBox] xMin]] um"
  set pin_x [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] - 24 : [[$inst getBBox] xMin]}]
  if {($pin_x - $m3_origin) % $m3_step != 6} {
    error "compact_macros: $name's pin column at [microns $pin_x] um is not clear of the M3 tracks"
  }
}

# Hold room
# macro_place.tcl keeps room for five BUFx2 on every macro input. The release's routed bank put
# far fewer hold cells there, almost all HB1xp67 and HB2xp67: within 10 um of the pin edge 463
# (3.4 an input) at the east SRAM, 138 at the west one, and 83 to 87 (0.6 an input) at each
# regfile. The room is sized for that many HB1xp67 an input at each kind of macro, twice over, so
# the rows left in the narrower bank are not held empty for cells that never come.
set hold_per_input {fakeram_256x128 3.4 fakeregfile_128x64 0.6 fakeregfile_64x64 0.6}
set hold_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set hold_cell_area [expr {double([$hold_cell getWidth]) * [$hold_cell getHeight]}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![regexp {clk$} [$mterm getName]]} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set area [expr {2 * $inputs * [dict get $hold_per_input [$master getName]] * $hold_cell_area}]
  set width [expr {round($area / [$box dy])}]
  if {[pin_side $inst] eq "east"} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $width}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  puts "Hold room: [$inst getName], $inputs inputs, [microns $width] um on its [pin_side $inst] side"
}

# Guide regions
# A group's cells are steered into its region by global placement, and the region is released
# after it (flow/rru_top/release_regions.tcl), so the detailed placer and repair may use it.
proc guide_region {name box registers} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst $register
  }
  puts "Guide region: $name ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1]), [llength $registers] cells"
}

# Cells by name, macros left out. The database keeps the netlist's escaped brackets.
proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [string map {"\\" ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Gates that feed a macro's pins of one kind, back to the registers, at most a given number deep
proc input_cone {inst pin_pattern depth} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[regexp $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [list [$iterm getNet] 0]
    }
  }
  set cone {}
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier step]
    lassign $step net level
    if {[dict exists $seen $net] || $level >= $depth} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      dict set cone $driver 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend frontier [list [$input getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  dict keys $cone
}

# Compare halves and bucket write data
# Each half's 128 read registers capture its SRAM's read data and feed its four-way compare and
# the merge of the new entry into the bucket, whose result goes back to the same SRAM's write
# data. The release's placer pulled the east half into the middle of the bank, and in the first
# compact placement the merge logic of both halves stood in the middle, so 128 bits crossed half
# the bank twice for each half on M2 and M4. Each half's read registers and the gates that feed
# only its SRAM's write data are held to a 10 um strip along its SRAM's pins.
set strip [expr {round(10.0 * $dbu)}]
set cones {}
foreach half {0 1} {
  set ram [$block findInst "g_half\[$half\].u_ram.u_macro"]
  if {$ram eq "NULL"} {
    error "compact_macros: no bucket SRAM of half $half"
  }
  dict set rams $half $ram
  dict set cones $half [input_cone $ram {^wd_in} 8]
}
foreach half {0 1} {
  set ram [dict get $rams $half]
  set other [dict get $cones [expr {1 - $half}]]
  set cells {}
  foreach inst [dict get $cones $half] {
    if {$inst ni $other} {
      lappend cells $inst
    }
  }
  set gates [llength $cells]
  foreach inst [insts_matching {^bucket_word\[(\d+)\]}] {
    regexp {^bucket_word\[(\d+)\]} [string map {"\\" ""} [$inst getName]] -> bit
    if {$bit / 128 == $half} {
      lappend cells $inst
    }
  }
  set box [$ram getBBox]
  if {[pin_side $ram] eq "east"} {
    set x0 [expr {[$box xMax] + $halo}]
    set region [list $x0 [$box yMin] [expr {$x0 + $strip}] [$box yMax]]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set region [list [expr {$x1 - $strip}] [$box yMin] $x1 [$box yMax]]
  }
  puts "Write data: half $half, $gates gates feed only its SRAM's write data"
  guide_region compare_$half $region $cells
}

