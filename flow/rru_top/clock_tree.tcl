# clk H-tree: buffers on the reserved sites, taps at the bank clock pins, spine registers on the
# column points

source [file join [file dirname [info script]] clock_points.tcl]

set block [ord::get_db_block]
set points [clock_points]

# Reserved sites
# After the taps, one row near each point was blocked, so that placement left it empty. The
# buffers of the point go into that row, and the blockage is removed.
dict for {name point} $points {
  lassign $point x y
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x && [$box xMax] > $x && abs(([$box yMin] + [$box yMax]) / 2 - $y) < 10 * [$box dy]} {
      dict set points $name [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

# One buffer of the tree, placed on the row through a point, left of it, right of it or across
# it, with its output on a new net. Buffers and nets need names of their own, since a netlist
# cannot give a wire and an instance the same name.
proc clock_buffer {name master_name point side input_net output_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign $point x y
  set width [$master getWidth]
  switch $side {
    west {set x [expr {$x - $width}]}
    across {set x [expr {$x - $width / 2}]}
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} break
  }
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Tree
# The root stands in the channel just above the clk pin and drives the M7 trunk to the centre
# of the spine. Each branch point drives its two branches along the spine on M6, and each column
# point drives the clock pins of its bank pair, 8 um to the south and to the north.
set clock_net [[$block findBTerm clk] getNet]
set root [dict get $points root]
set centre [dict get $points centre]
set trunk [clock_buffer clock_buffer_root BUFx16f_ASAP7_75t_L $root across $clock_net clock_trunk]
set spine_west [clock_buffer clock_buffer_centre_west BUFx16f_ASAP7_75t_L $centre west $trunk \
  clock_spine_west]
set spine_east [clock_buffer clock_buffer_centre_east BUFx16f_ASAP7_75t_L $centre east $trunk \
  clock_spine_east]
set column_nets {}
foreach half {0 1} input [list $spine_west $spine_east] {
  set point [dict get $points half_$half]
  foreach side {west east} column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    lappend column_nets [clock_buffer clock_buffer_half_${half}_$side BUFx12f_ASAP7_75t_L $point $side \
      $input clock_column_$column]
  }
}
set tap_nets {}
for {set column 0} {$column < 4} {incr column} {
  set point [dict get $points column_$column]
  lappend tap_nets [clock_buffer clock_buffer_tap_$column BUFx8_ASAP7_75t_L $point across \
    [lindex $column_nets $column] clock_tap_$column]
}

# Bank taps
for {set column 0} {$column < 4} {incr column} {
  foreach bank [list $column [expr {$column + 4}]] {
    set pin [[bank_instance $bank] findITerm clk]
    $pin disconnect
    $pin connect [lindex $tap_nets $column]
  }
}

# Spine registers
# Every other clk sink moves to the tap of the column nearest along the spine, with the half
# points and the centre as boundaries. The tree builder then grows a local tree under each tap,
# which it balances against the bank pins on the same net by the insertion delay of the bank's
# Liberty view, so that the spine registers are clocked with the bank's own registers.
set bounds [list [lindex [dict get $points half_0] 0] [lindex [dict get $points centre] 0] \
  [lindex [dict get $points half_1] 0]]
set moved {0 0 0 0}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_buffer_root"} continue
  lassign [box_centre [$inst getBBox]] x
  set column 0
  foreach bound $bounds {
    if {$x >= $bound} {
      incr column
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $column]
  lset moved $column [expr {[lindex $moved $column] + 1}]
}
puts "Clock tree: spine registers on the taps of columns 0 to 3: $moved"

# Legal sites
# A tap cell may stand on a reserved site, so the new buffers are legalized once and then held.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_buffer_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Routing of the trunk
# Every net from the root to the column points stays on M6 and M7, at twice the spacing of a
# plain wire. Twice the width is not in the kit's width table, whose next step is five times the
# minimum (0.16 um on M6 and M7), so the trunk takes that; a width outside the table is drawn at
# the minimum by the router. The rise in the channel is wide on M7, and the branches along the
# spine are wide on M6 only: their M7 pieces are short jogs, where a wide wire broke the rule
# that M7 shapes be rectangles. The tap nets keep the rule that the tree builder gives them.
create_ndr -name clock_rise -width {M6:M7 0.16} -spacing {M2:M5 *2 M6:M7 0.144}
create_ndr -name clock_spine -width {M6 0.16} -spacing {M2:M5 *2 M6 0.144 M7 *2}
set trunk_nets [concat [list $trunk $spine_west $spine_east] $column_nets]
assign_ndr -ndr clock_rise -net [$trunk getName]
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_spine -net [$net getName]
}
set trunk_names [lmap net $trunk_nets {$net getName}]
set_net_routing -layers M6-M7 [get_nets $trunk_names]

# The nets of one level of the tree must be equally long, or the taps drift apart. In a first
# route the west spine branch and the branch to column 1 took detours around the supply stacks,
# and the taps of banks 1 and 5 came 20 ps after those of banks 2, 3, 6 and 7.
set_net_routing -match_length 2 [get_nets {clock_spine_west clock_spine_east}]
set_net_routing -match_length 2 [get_nets {clock_column_0 clock_column_1 clock_column_2 clock_column_3}]

# Repair keeps its hands off the trunk
set_dont_touch [get_nets [concat [$clock_net getName] $trunk_names]]
foreach inst [$block getInsts] {
  if {[string match clock_buffer_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# The shared post-tree script hangs detached macro clock pins on the register tree. The top
# detaches none: the bank pins stay on the taps.
set ::detached_clock_pins {}
