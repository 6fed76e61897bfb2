# Release 1.6: the core-reset mend as a metal-only change of release 1.4's routed top
#
# Each ready output becomes its flag and the core reset synchronizer's output (Kilwinning-RRU
# specification, Resets). Between the flag's inverter and the port's chain of hold and output
# buffers go a spare NAND2, of the flag and a copy of the synchronizer's output on its buffer tree,
# and a spare INV after it, each the nearest free one of its kind in the spare groups. The copy is
# the one fewest buffers from the synchronizer among those driven within ECO_COPY_REACH um of the
# NAND2, the nearest of them on a tie: the ready then falls sooner after rst_n than it would from
# the tree's last copy beside the port (on release 1.4's top, two stages and about 140 ps at SS
# on the east edge).
# Cells stay where they are, and only the nets that change are routed again: the flag, the copy of
# the synchronizer's output, the tie nets that the spares leave and the two new nets of each port.
#
# Inputs: ECO_START_DB (release 1.4's routed database), ECO_OUT_DB (the 6_1_fill stage of the
# variant), ECO_REPORTS (a folder for the route's marker report and the change list),
# FASTROUTE_TCL (the platform's routing layers and adjustment, which read MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER and MIN_CLK_ROUTING_LAYER), ECO_THREADS and ECO_COPY_REACH.

set ports {lkup_req_ready upd_ready rdc_ready rls_req_ready}
# The mended RTL names each flag apart from its port, and each flag register takes its RTL name,
# since the netlist's register names are what the comparison with the RTL pairs first.
set flags {lkup_req_ready lkup_ready_flag upd_ready upd_ready_flag rdc_ready rdc_ready_flag rls_req_ready rls_ready_flag}
set sync_register {u_core_reset_sync.rst_n$_DFF_PN0_}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_thread_count $::env(ECO_THREADS)
source $::env(FASTROUTE_TCL)

proc eco_fail {message} {
  puts "ECO FAIL $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Copies of the synchronizer's output
# The tree from the synchronizer's QN through buffers and inverters, with each net's polarity.
# A net of true polarity carries core_sync_n itself.
set sync_inst [$block findInst $sync_register]
if {$sync_inst eq "NULL"} {
  eco_fail "no register $sync_register"
}
set sync_copies {}
set copy_depth {}
set queue [list [list [[$sync_inst findITerm QN] getNet] 0 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net polarity depth
  set queue [lrange $queue 1 end]
  if {$polarity} {
    lappend sync_copies $net
    dict set copy_depth [$net getName] $depth
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [master_of $inst]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set next [expr {[string match INV* [master_of $inst]] ? !$polarity : $polarity}]
    lappend queue [list $out $next [expr {$depth + 1}]]
  }
}
if {![llength $sync_copies]} {
  eco_fail "no copy of core_sync_n found behind $sync_register"
}

# Free spare cells
# A spare is free while every input is on a tie net of its group and its output is open.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match {spare_g*_low*} [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {block kind target} {
  set best "NULL"
  foreach inst [$block getInsts] {
    if {![regexp "^spare_g\[0-9\]+_${kind}\[0-9\]+\$" [$inst getName]] || ![free_spare $inst]} continue
    if {$best eq "NULL" || [distance $inst $target] < [distance $best $target]} {
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    eco_fail "no free spare $kind left"
  }
  return $best
}

set touched {}
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# Spare cells and their tie nets are dont_touch (Kilwinning-RRU specification, Spare cells): a
# spare is released for its rewiring and held again once it is wired, with its new nets.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set changes [open $::env(ECO_REPORTS)/eco2_changes.txt w]
global_route -start_incremental

foreach port $ports {
  # From the port back through the hold and output buffers to the flag's inverter
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    eco_fail "no port $port"
  }
  set net [$bterm getNet]
  set head "NULL"
  set flag_inverter "NULL"
  for {set step 0} {$step < 8} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      eco_fail "$port: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match INV* [master_of $inst]]} {
      set flag_net [[$inst findITerm A] getNet]
      set flag_driver [driver_of $flag_net]
      if {$flag_driver eq "NULL" || [[$flag_driver getInst] getName] ne "${port}\$_SDFF_PP0_"} {
        eco_fail "$port: inverter [$inst getName] is not on the flag register's QN"
      }
      set flag_inverter $inst
      break
    }
    if {![regexp {^(BUF|HB)} [master_of $inst]]} {
      eco_fail "$port: [$inst getName] ([master_of $inst]) is neither a buffer nor the flag's inverter"
    }
    set head $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$flag_inverter eq "NULL" || $head eq "NULL"} {
    eco_fail "$port: no chain from the flag's inverter through a buffer to the port"
  }
  set flag_net [[$flag_inverter findITerm Y] getNet]

  set nand [nearest_spare $block nand2 $flag_inverter]
  set inverter [nearest_spare $block inv $nand]
  set sync_net "NULL"
  set reach [expr {$::env(ECO_COPY_REACH) * $dbu}]
  foreach copy $sync_copies {
    set near [distance [[driver_of $copy] getInst] $nand]
    if {$near > $reach} continue
    set depth [dict get $copy_depth [$copy getName]]
    if {$sync_net eq "NULL" || $depth < $best_depth || ($depth == $best_depth && $near < $best_near)} {
      set sync_net $copy
      set best_depth $depth
      set best_near $near
    }
  }
  if {$sync_net eq "NULL"} {
    eco_fail "$port: no copy of core_sync_n is driven within $::env(ECO_COPY_REACH) um of [$nand getName]"
  }

  set gated_n [odb::dbNet_create $block "eco2_${port}_n"]
  set gated [odb::dbNet_create $block "eco2_${port}"]
  if {$gated_n eq "NULL" || $gated eq "NULL"} {
    eco_fail "$port: the new nets exist already"
  }
  $nand setDoNotTouch 0
  $inverter setDoNotTouch 0
  reconnect $nand A $flag_net
  reconnect $nand B $sync_net
  reconnect $nand Y $gated_n
  reconnect $inverter A $gated_n
  reconnect $inverter Y $gated
  reconnect $head A $gated
  $nand setDoNotTouch 1
  $inverter setDoNotTouch 1
  set flag_register [[driver_of [[$flag_inverter findITerm A] getNet]] getInst]
  set flag_name "[dict get $flags $port]\$_SDFF_PP0_"
  if {[$block findInst $flag_name] ne "NULL"} {
    eco_fail "$port: an instance $flag_name exists already"
  }
  $flag_register rename $flag_name
  $gated_n setDoNotTouch 1
  $gated setDoNotTouch 1
  puts $changes [format "%s: flag register renamed %s, flag %s from %s, copy %s from %s (%d buffers from the synchronizer, %.1f um away), %s and %s into %s" \
    $port $flag_name [$flag_net getName] [$flag_inverter getName] [$sync_net getName] [[[driver_of $sync_net] getInst] getName] \
    $best_depth [expr {$best_near / $dbu}] [$nand getName] [$inverter getName] [$head getName]]
}

# The touched nets lose their wires and are routed again
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $changes "nets routed again: [lsort [dict keys $touched]]"
close $changes
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# The route must leave no marker
if {[file exists $::env(ECO_REPORTS)/eco2_route_drc.rpt] && [file size $::env(ECO_REPORTS)/eco2_route_drc.rpt] > 0} {
  eco_fail "the route left markers, see $::env(ECO_REPORTS)/eco2_route_drc.rpt"
}
write_db $::env(ECO_OUT_DB)
puts "ECO done: [llength $ports] ports gated, [dict size $touched] nets routed again"
