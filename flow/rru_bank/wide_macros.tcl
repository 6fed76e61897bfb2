# Wide-bucket bank macros: the bucket SRAM in the south-west corner with its pins facing east, the
# regfiles along the south edge packed against the east core edge, hold room at the macro pins,
# and guide regions for the capture band and the write logic

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

proc microns {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros by query
# Every block master in the netlist is a macro of the bank: one bucket SRAM, two descriptor
# regfiles and one count regfile, told apart by their masters' sizes of word.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
set buckets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [concat {*}[lmap {master insts} $macros { if {[string match fakeram* $master]} { set insts } else { continue } }]]]
set descriptors [expr {[dict exists $macros fakeregfile_128x64] ? [dict get $macros fakeregfile_128x64] : {}}]
set counts [expr {[dict exists $macros fakeregfile_64x64] ? [dict get $macros fakeregfile_64x64] : {}}]
set found [expr {[llength $buckets] + [llength $descriptors] + [llength $counts]}]
if {[llength $buckets] != 1 || [llength $descriptors] != 2 || [llength $counts] != 1 \
    || $found != [llength [concat {*}[dict values $macros]]]} {
  error "wide_macros: expected 1 bucket SRAM, 2 descriptor and 1 count regfile, found\
    [llength $buckets], [llength $descriptors] and [llength $counts] among [dict keys $macros]"
}
set bucket [lindex $buckets 0]
set descriptors [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $descriptors]
lassign $descriptors descriptor_0 descriptor_1
set count [lindex $counts 0]

# Pins between M3 tracks
# The macros' M4 pins are 24 nm wide at the edge, and about one in four lies level with one of the
# macro's own M4 supply straps, which end 48 nm inside. As in release 1.3, each macro is set so that
# its pin column falls between two M3 tracks, and the router reaches the pins along M4 from the
# channel, with no via beside a strap.
set m3_grid [$block findTrackGrid [[$db getTech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_step
proc pin_column {inst x orientation} {
  set width [[$inst getMaster] getWidth]
  expr {$orientation eq "MY" ? $x + $width - 24 : $x}
}
proc clear_down {inst x orientation} {
  global m3_origin m3_step
  set phase [expr {([pin_column $inst $x $orientation] - $m3_origin - 6) % $m3_step}]
  expr {$x - $phase}
}
proc clear_up {inst x orientation} {
  global m3_origin m3_step
  set phase [expr {([pin_column $inst $x $orientation] - $m3_origin - 6) % $m3_step}]
  expr {$phase ? $x + $m3_step - $phase : $x}
}
# Supply straps clear of the pin edges
# The core's M5 straps (pdn.tcl: 0.12 um wide, VSS 1.2 um from the core's west edge, VDD 0.072 um
# east of it, every 2.688 um) drop vias onto the macros' own M4 straps, which end 48 nm inside
# the pin edge. In the first wide layout a VDD strap stood over descriptor regfile 0's pin column,
# and its via's M4 ended 27 nm from the wires into the pins level with it, where the rule asks for
# 40 nm. A macro is therefore moved by whole M3 tracks until every strap lies either 0.1 um inside
# its pin edge or 40 nm outside it.
set strap_width [expr {round(0.12 * $dbu)}]
set strap_pitch [expr {round(2.688 * $dbu)}]
set strap_starts [list [expr {[$core xMin] + round(1.2 * $dbu) - $strap_width / 2}] \
  [expr {[$core xMin] + round(1.2 * $dbu) + $strap_width / 2 + round(0.072 * $dbu)}]]
proc straps_clear {inst x orientation} {
  global strap_width strap_pitch strap_starts
  set width [[$inst getMaster] getWidth]
  set edge [expr {$orientation eq "MY" ? $x + $width : $x}]
  set inward [expr {$orientation eq "MY" ? -1 : 1}]
  foreach start $strap_starts {
    for {set s0 [expr {$start + (($edge - $start) / $strap_pitch - 1) * $strap_pitch}]} \
        {$s0 < $edge + 2 * $strap_pitch} {incr s0 $strap_pitch} {
      set s1 [expr {$s0 + $strap_width}]
      if {$inward < 0} {
        set clear [expr {$s1 <= $edge - 100 || $s0 >= $edge + 40}]
      } else {
        set clear [expr {$s0 >= $edge + 100 || $s1 <= $edge - 40}]
      }
      if {!$clear} {
        return 0
      }
    }
  }
  return 1
}
proc step_clear {inst x orientation step} {
  for {set moves 0} {$moves < 20 && ![straps_clear $inst $x $orientation]} {incr moves} {
    set x [expr {$x + $step}]
  }
  if {![straps_clear $inst $x $orientation]} {
    error "wide_macros: no place for [$inst getName] with its pin edge clear of the M5 straps"
  }
  if {$moves} {
    puts "Macro: [$inst getName] moved [microns [expr {$moves * $step}]] um to clear the M5 straps"
  }
  return $x
}

proc put {inst x orientation} {
  set block [ord::get_db_block]
  set y [[$block getCoreArea] yMin]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}]] -orientation $orientation
  $inst setPlacementStatus FIRM
  set pin_x [pin_column $inst [[$inst getBBox] xMin] $orientation]
  if {($pin_x - $::m3_origin) % $::m3_step != 6} {
    error "wide_macros: [$inst getName]'s pin column at [microns $pin_x] um is not clear of the M3 tracks"
  }
  puts "Macro: [$inst getName] [$inst getOrient] at ([microns [[$inst getBBox] xMin]], [microns $y]) um"
}

# Channels
# The free width is shared out in fifths: two for the descriptor pair's channel, which both their
# pin edges open into, one for the count regfile's, and two for the bucket SRAM's, which carries
# the capture flops of its 256 outputs and their nets north.
set free_width [expr {[$core dx]}]
foreach inst [concat $buckets $descriptors $counts] {
  set free_width [expr {$free_width - [[$inst getMaster] getWidth]}]
}
set share [expr {$free_width / 5.0}]

put $bucket [step_clear $bucket [clear_up $bucket [$core xMin] MY] MY $m3_step] MY
set x [expr {[$core xMax] - [[$descriptor_1 getMaster] getWidth]}]
put $descriptor_1 [step_clear $descriptor_1 [clear_down $descriptor_1 $x R0] R0 -$m3_step] R0
set x [expr {round([[$descriptor_1 getBBox] xMin] - 2 * $share) - [[$descriptor_0 getMaster] getWidth]}]
put $descriptor_0 [step_clear $descriptor_0 [clear_down $descriptor_0 $x MY] MY -$m3_step] MY
set x [expr {round([[$descriptor_0 getBBox] xMin] - $share) - [[$count getMaster] getWidth]}]
put $count [step_clear $count [clear_down $count $x MY] MY -$m3_step] MY
puts [format "Channels: bucket SRAM %s um, count %s um, descriptors %s um (share %s um)" \
  [microns [expr {[[$count getBBox] xMin] - [[$bucket getBBox] xMax]}]] \
  [microns [expr {[[$descriptor_0 getBBox] xMin] - [[$count getBBox] xMax]}]] \
  [microns [expr {[[$descriptor_1 getBBox] xMin] - [[$descriptor_0 getBBox] xMax]}]] [microns $share]]

# Hold room
# Release 1.4's routed bank put 97 hold cells on the inputs of its two bucket SRAMs (85 on wd_in,
# 12 on address and enables), 0.37 an input, and release 1.3 about 0.6 an input at each regfile.
# Soft blockages along each pin edge keep room for twice that many HB1xp67, so that global
# placement leaves it and the hold repair finds it free. The SRAM's room covers its inputs only,
# from the lowest wd_in pin up; its outputs below face the capture band.
set hold_per_input [list $bucket 0.37 $descriptor_0 0.6 $descriptor_1 0.6 $count 0.6]
set hold_cell [$db findMaster HB1xp67_ASAP7_75t_R]
set hold_cell_area [expr {double([$hold_cell getWidth]) * [$hold_cell getHeight]}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach {inst per_input} $hold_per_input {
  set master [$inst getMaster]
  set inputs 0
  set lowest ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [regexp {clk$} [$mterm getName]]} continue
    incr inputs
    set pin_y [[$mterm getBBox] yMin]
    if {$lowest eq "" || $pin_y < $lowest} {
      set lowest $pin_y
    }
  }
  set box [$inst getBBox]
  set y0 [expr {$inst eq $bucket ? [$box yMin] + $lowest : [$box yMin]}]
  set area [expr {2 * $inputs * $per_input * $hold_cell_area}]
  set width [expr {round($area / ([$box yMax] - $y0))}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $width}]
  }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 [$box yMax]]
  $blockage setSoft
  puts "Hold room: [$inst getName], $inputs inputs, [microns $width] um from [microns $y0] um up"
  dict set hold_edge $inst $x1
}

# Guide regions
# A group's cells are steered into its region by global placement, and the region is released
# after it (release_regions.tcl), so the detailed placer and repair may use it.
proc guide_region {name box cells} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts "Guide region: $name ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1]), [llength $cells] cells"
}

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

# Capture band
# The 256 bucket_word flops capture rd_out, which leaves the lowest 36.8 um of the SRAM's pin
# edge into its channel. They are held to the channel beside those pins.
set box [$bucket getBBox]
set rd_top 0
foreach mterm [[$bucket getMaster] getMTerms] {
  if {[string match rd_out* [$mterm getName]]} {
    set rd_top [expr {max($rd_top, [[$mterm getBBox] yMax])}]
  }
}
set capture [insts_matching {^bucket_word\[\d+\]}]
if {[llength $capture] != 256} {
  error "wide_macros: expected 256 bucket_word flops, found [llength $capture]"
}
set band_top [expr {[$box yMin] + $rd_top + $halo}]
guide_region capture [list [expr {[$box xMax] + $halo}] [$core yMin] [expr {[[$count getBBox] xMin] - $halo}] \
  $band_top] $capture

# Write logic
# The held row and the gates that form the SRAM's write data stand above the regfiles, beside the
# upper half of the pin edge, past the hold room.
set write_cells [concat [input_cone $bucket {^wd_in} 8] [insts_matching {^held_data\[\d+\]}]]
set write_x0 [expr {[dict get $hold_edge $bucket]}]
set write_width [expr {round($::env(WIDE_WRITE_STRIP) * $dbu)}]
set write_y0 [expr {max([[$descriptor_0 getBBox] yMax] + $halo, $band_top)}]
guide_region write [list $write_x0 $write_y0 [expr {$write_x0 + $write_width}] [$box yMax]] $write_cells
