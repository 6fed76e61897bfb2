# Functional ECO on the routed bank
#
# We read the released database, copy in the gates that scripts/eco_cones.py found in the patched
# netlist, hang them on the nets of the registers, ports and macros around them, and sweep the
# gates that no longer drive anything. Only the new cells are placed and only the nets whose
# pins changed are routed again; timing is then repaired with new cells alone, and the result is
# written as the 6_1_fill stage of the ECO's flow variant.

source $::env(REPAIR_TCL)
source $::env(ECO_PATCH_TCL)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(ROUTE_HOLD_MARGIN)
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc slack_line {title} {
  foreach corner {slow fast} {
    note [format "%-22s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $title $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_extraction $spef
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  concat $loads [$net getBTerms]
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}}
}

proc placements {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_physical [$inst getMaster]]} continue
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

read_extraction $::env(ECO_SPEF)
slack_line "release"
set before [placements $block]

# Fillers
# They are taken out so that new cells find room, and put back afterwards where they still fit,
# under their own names.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

global_route -start_incremental

# Nets at the edge of the cones
# An input port drives only the buffer that the flow put behind it, so cone inputs join that
# buffer's output. Registers are scan flops whose QN carries the same value as the synthesized
# flop's QN.
set new_nets {}
set touched {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc pin_net {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::env(ECO_NAME)_[regsub -all {[^A-Za-z0-9]+} $inst_name _]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::new_nets $name]
    }
    register - macro {
      return [pin_net $name $pin]
    }
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name in the database"
      }
      return $net
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [loads_of $net]
      if {[llength $loads] == 2 && [llength [$net getBTerms]] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[lindex [lmap iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0] getNet]
        }
      }
      return $net
    }
  }
  error "eco: cannot take a net from $reference"
}

# New cells
# Synthesized flops become the scan flop of their drive and threshold, as at the floorplan.
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name kind
  if {$kind eq "register"} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      error "eco: new register $name is a $master_name, which has no scan twin"
    }
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  dict set new_cells $name $inst
}
foreach connection $eco_pins {
  lassign $connection name pin reference
  set net [reference_net $reference]
  [[dict get $new_cells $name] findITerm $pin] connect $net
  touch $net
}

# Changed endpoints take the new cones
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin reference
  set net [reference_net $reference]
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      lappend old_nets $port_net
      $bterm disconnect
      $bterm connect $net
      touch $net
      continue
    }
  } else {
    set iterm [[$block findInst $name] findITerm $pin]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    touch $old
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Clock, scan enable and scan chain of new flops
# Each new flop takes the clock leaf and scan enable of an existing flop on its clock, and goes
# into the chain just ahead of it. Every stage inverts, so a group of odd length gets an
# inverter at its entry to keep the chain passing its data unchanged.
set groups {}
foreach pair $eco_clocks {
  lassign $pair name peer
  dict lappend groups $peer $name
}
set inserted 0
dict for {peer names} $groups {
  set peer_inst [$block findInst $peer]
  set clock_net [[$peer_inst findITerm CLK] getNet]
  set enable_net [[$peer_inst findITerm SE] getNet]
  set chain_net [[$peer_inst findITerm SI] getNet]
  if {[llength $names] % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "$::env(ECO_NAME)_scan_inverter_$inserted"]
    dict set new_cells [$inverter getName] $inverter
    [$inverter findITerm A] connect $chain_net
    touch $chain_net
    set chain_net [odb::dbNet_create $block "$::env(ECO_NAME)_scan_$inserted"]
    [$inverter findITerm Y] connect $chain_net
  }
  foreach name $names {
    set flop [dict get $new_cells $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $chain_net
    foreach net [list $clock_net $enable_net $chain_net] {
      touch $net
    }
    set chain_net [pin_net $name QN]
    incr inserted
  }
  [$peer_inst findITerm SI] disconnect
  [$peer_inst findITerm SI] connect $chain_net
  touch $chain_net
  note "scan: [join $names {, }] ahead of $peer"
}

foreach inst [dict values $new_cells] {
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
}

# Dead gates
# A gate goes once none of its outputs drives anything, and then its inputs are looked at in
# turn. Registers, clock gates, macros and physical cells stay.
set removed {}
set queue [lmap net $old_nets { $net getName }]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [loads_of $net]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} {
    if {![llength [$net getITerms]]} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
  set live 0
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
      if {[llength [loads_of $pin_net]]} {
        set live 1
      }
    } else {
      lappend inputs [$pin_net getName]
      touch $pin_net
    }
  }
  if {$live} continue
  dict set removed [$inst getName] [$master getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
  }
  lappend queue {*}$inputs
}

# Placement of the new cells
# Each starts at the mean of the pins it connects to, and the legalizer then moves only the new
# cells, with every other cell locked where it stands.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
for {set round 0} {$round < 4} {incr round} {
  dict for {name inst} $new_cells {
    if {[dict exists $placed $name]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $new_cells [$other_inst getName]] && ![dict exists $placed [$other_inst getName]]} continue
        lassign [pin_point $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs] && $round < 3} continue
    if {![llength $xs]} {
      set core [$block getCoreArea]
      set xs [list [expr {([$core xMin] + [$core xMax]) / 2}]]
      set ys [list [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name 1
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Routing of the changed nets
proc reroute {nets} {
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route_with_retries
}

# An incremental detailed route can stop on a pin without an access point (DRT-1231) on a net
# it was not asked to touch. That net loses its wires too, and the route runs once more.
proc detailed_route_with_retries {} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(ECO_REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
      return
    }
    set nets [regexp -all -inline {net ([^ ,;]+)} $message]
    if {![string match *DRT-1231* $message] || ![llength $nets]} {
      error $message
    }
    global_route -start_incremental
    foreach {- name} $nets {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set ::touched $name 1
      }
    }
    note "detailed route stopped on DRT-1231, routed again with [expr {[llength $nets] / 2}] more nets"
    global_route -end_incremental
  }
  error "eco: detailed route failed after $attempt attempts"
}

reroute [dict keys $touched]
set rerouted [dict keys $touched]

extract $::env(ECO_RESULTS_DIR)/eco_route.spef
slack_line "after the patch"

# Timing repair
# New cells only: every cell of the release is dont_touch for the repair, so that it can size
# the new gates and add buffers but never change the layout around them.
proc repair_round {} {
  set block $::block
  set start [placements $block]
  set untouchable {}
  foreach inst [$block getInsts] {
    if {![dict exists $::new_cells [$inst getName]] && ![[$inst getMaster] isBlock]
        && ![is_physical [$inst getMaster]]} {
      lappend untouchable $inst
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -skip_cell_moves
  }
  repair_hold $::margin
  foreach inst $untouchable {
    $inst setDoNotTouch 0
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  dict for {name placement} [placements $block] {
    set inst [$block findInst $name]
    if {![dict exists $start $name]} {
      dict set ::new_cells $name $inst
    } elseif {[dict get $start $name] eq $placement} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
        dict set ::touched [$net getName] 1
      }
    }
  }
  reroute [dict keys $nets]
  extract $::env(ECO_RESULTS_DIR)/eco_route.spef
}

for {set round 1} {$round <= 2} {incr round} {
  if {[worst_slack -max -corner slow] >= 0 && [worst_slack -max -corner fast] >= 0 &&
      [worst_slack -min -corner fast] >= $margin && [worst_slack -min -corner slow] >= $margin} {
    break
  }
  repair_round
  slack_line "after repair $round"
}

# Fillers back
# The old ones go back where nothing new stands, and new fillers close the remaining gaps.
set occupied {}
foreach inst [dict values $new_cells] {
  lappend occupied [$inst getBBox]
}
dict for {name placement} [placements $block] {
  if {[dict exists $before $name] && [dict get $before $name] ne $placement} {
    lappend occupied [[$block findInst $name] getBBox]
  }
}
set filler_masters {}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  dict set filler_masters $master_name 1
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set clash 0
  foreach box $occupied {
    if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
      set clash 1
      break
    }
  }
  if {$clash} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL"} {
      $iterm connect [$block findNet $supply]
    }
  }
  incr restored
}
filler_placement -prefix [string toupper $::env(ECO_NAME)]_FILLER_ [dict keys $filler_masters]
global_connect

# Figures
set after [placements $block]
set added 0
set resized 0
set moved 0
dict for {name placement} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $placement 0]} {
    incr resized
  } elseif {[dict get $before $name] ne $placement} {
    incr moved
  }
}
set gone [expr {[dict size $before] + $added - [dict size $after]}]
note "cells_added $added"
note "cells_removed $gone"
note "cells_resized $resized"
note "cells_moved $moved"
note "nets_rerouted [llength [lsort -unique [concat $rerouted [dict keys $touched]]]]"
note "fillers restored $restored of [llength $fillers]"
note "removed: [join [lsort [dict keys $removed]] { }]"
note "added: [join [lsort [lmap {name placement} $after { if {[dict exists $before $name]} continue; set name }]] { }]"
slack_line "final"

write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
close $report
