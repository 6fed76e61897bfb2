# Release 1.7: the port registers' reset mend as a metal-only change of release 1.6's routed top
#
# The registers that take a transfer at a port are cleared by the registered core reset,
# core_rst_n, one edge after the core reset synchronizer's output (Kilwinning-RRU specification,
# Resets): the lookup, update and read-complete port registers, and the release request's valid,
# buffer and busy registers. In release 1.6 each of them takes the synchronizer's output through a
# gate in front of its D pin (an AND2 for a data bit, an AND3 for a valid, and the release's AND3
# and AO32 of the request and busy terms). Each such gate input moves to a copy of core_rst_n made
# by a spare BUF near its edge, fed from the copy of core_rst_n on its buffer tree nearest to that
# spare. No gate input of any other register moves.
#
# The release's busy term, the AO32's output, is also the ready flag's: the flag's NOR2 takes it
# beside NAND(core_sync_n, running). Once the AO32 takes core_rst_n, the NOR2 takes the busy term
# from a spare AOI22 and INV instead, of the same four signals without a reset, so that the flag
# keeps its function: running and core_sync_n and not busy next.
#
# Cells stay where they are, and only the nets that change are routed again.
#
# Inputs: ECO_START_DB (release 1.6's routed database), ECO_OUT_DB (the 6_1_fill stage of the
# variant), ECO_REPORTS (a folder for the route's marker report and the change list),
# FASTROUTE_TCL (the platform's routing layers and adjustment, which read MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER and MIN_CLK_ROUTING_LAYER), ECO_THREADS and ECO_BUFFER_FANOUT (the most gate
# inputs that one spare BUF drives).

# The registers that take a transfer, as the netlist names them (a bit's brackets may be escaped)
set port_registers {^(lkup_valid_port|lkup_lpn_port\\?\[[0-9]+\\?\]|lkup_tag_port\\?\[[0-9]+\\?\]|upd_valid_port|upd_data_port\\?\[[0-9]+\\?\]|rdc_valid_port|rdc_bank_port\\?\[[0-9]+\\?\]|rdc_buf_port\\?\[[0-9]+\\?\]|release_valid|release_buf\\?\[[0-9]+\\?\]|release_busy)\$_SDFF_PP0_$}
set port_register_count 145
set sync_register {u_core_reset_sync.rst_n$_DFF_PN0_}
set core_register {core_rst_n$_DFF_P_}
set flag_register {rls_ready_flag$_SDFF_PP0_}
set busy_register {release_busy$_SDFF_PP0_}
set valid_register {release_valid$_SDFF_PP0_}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_thread_count $::env(ECO_THREADS)
source $::env(FASTROUTE_TCL)

proc eco_fail {message} {
  puts "ECO FAIL $message"
  exit 1
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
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

proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A buffer or inverter of a tree; spares are never part of one
proc tree_cell {inst} {
  return [expr {[regexp {^(BUF|HB|INV)} [master_of $inst]] && ![string match spare_g* [$inst getName]]}]
}

# The nets of a buffer tree from a register's QN, each with its polarity (1: the register's Q)
proc tree_nets {root} {
  set nets {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    lappend nets [list $net $polarity]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![tree_cell $inst]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lappend queue [list $out [expr {[string match INV* [master_of $inst]] ? !$polarity : $polarity}]]
    }
  }
  return $nets
}

# What a gate's output reaches through hold and other buffers: register D pins, and any other input
proc reach {inst} {
  set registers {}
  set others {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      set net [out_net $cell]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match SDF* [master_of $load]] && [[$iterm getMTerm] getName] eq "D"} {
          lappend registers [$load getName]
        } elseif {[regexp {^(HB|BUF)} [master_of $load]]} {
          lappend next $load
        } else {
          lappend others $iterm
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend others port
      }
    }
    set front $next
  }
  return [list $registers $others]
}

# Free spare cells: every input on a tie net of its group and the output open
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

proc free_spares {block kind} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp "^spare_g\[0-9\]+_${kind}\[0-9\]*\$" [$inst getName]] && [free_spare $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# The nearest free spare of a kind to a point, in dbu
proc nearest_spare {block kind x y} {
  set best "NULL"
  foreach inst [free_spares $block $kind] {
    lassign [centre $inst] sx sy
    set near [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $near < $best_near} {
      set best $inst
      set best_near $near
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
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    eco_fail "the net $name exists already"
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

# The two trees
set sync_inst [find_inst $block $sync_register]
set core_inst [find_inst $block $core_register]
foreach entry [tree_nets [[$sync_inst findITerm QN] getNet]] {
  lassign $entry net polarity
  dict set sync_polarity [$net getName] $polarity
}
set core_copies {}
foreach entry [tree_nets [[$core_inst findITerm QN] getNet]] {
  lassign $entry net polarity
  if {$polarity} {
    lappend core_copies $net
  }
}
if {![llength $core_copies]} {
  eco_fail "no copy of core_rst_n found behind $core_register"
}

# Gate inputs on the synchronizer's tree that reach the port registers
# A gate that reaches only port registers moves whole. The release's AND3 and AO32 also reach the
# AO32 and the flag's NOR2; no other gate may reach a port register and anything else.
set flag_inst [find_inst $block $flag_register]
set flag_nor [[driver_of [[$flag_inst findITerm D] getNet]] getInst]
if {![string match NOR2* [master_of $flag_nor]]} {
  eco_fail "$flag_register is not driven by a NOR2"
}
set moves {}
set reached {}
set busy_gate "NULL"
set accept_gate "NULL"
dict for {name polarity} $sync_polarity {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    if {[tree_cell $gate] || [string match spare_g* [$gate getName]]} continue
    lassign [reach $gate] registers others
    set ours [lsearch -all -inline -regexp $registers $port_registers]
    if {![llength $ours]} continue
    if {!$polarity} {
      eco_fail "[$gate getName] takes the inverted synchronizer output into [lindex $ours 0]"
    }
    set rest [lsearch -all -inline -not -regexp $registers $port_registers]
    if {[llength $rest] || [llength $others]} {
      # the release's shared terms, checked below
      if {$ours eq [list $busy_register] && [string match AO32* [master_of $gate]]} {
        set busy_gate $gate
      } elseif {$ours eq [list $valid_register] && [string match AND3* [master_of $gate]]} {
        set accept_gate $gate
      } else {
        eco_fail "[$gate getName] reaches the port register [lindex $ours 0] and also [concat $rest [llength $others]]"
      }
    }
    lappend moves $iterm
    foreach register $ours {
      dict set reached $register 1
    }
  }
}
if {[dict size $reached] != $port_register_count} {
  eco_fail "the synchronizer reaches [dict size $reached] port registers, not $port_register_count"
}
if {$busy_gate eq "NULL" || $accept_gate eq "NULL"} {
  eco_fail "the release's AO32 and AND3 on the synchronizer's tree were not found"
}

# The release's busy term, rebuilt without a reset for the flag's NOR2
# AO32: A1 the synchronizer, A2 and A3 the busy register and not the last bank's token; B1 and B2
# the AND3 of the synchronizer, the flag and the request's valid.
foreach pin {A2 A3 B1 B2} {
  set net [[$busy_gate findITerm $pin] getNet]
  if {$net eq "NULL" || [dict exists $sync_polarity [$net getName]]} {
    eco_fail "[$busy_gate getName]/$pin is open or on the synchronizer's tree"
  }
}
if {[[$busy_gate findITerm B1] getNet] ne [out_net $accept_gate] || [[$busy_gate findITerm B2] getNet] ne [out_net $accept_gate]} {
  eco_fail "[$busy_gate getName] does not take [$accept_gate getName] on B1 and B2"
}
set request_nets {}
foreach pin {A B C} {
  set net [[$accept_gate findITerm $pin] getNet]
  if {![dict exists $sync_polarity [$net getName]]} {
    lappend request_nets $net
  }
}
if {[llength $request_nets] != 2} {
  eco_fail "[$accept_gate getName] takes [llength $request_nets] inputs besides the synchronizer, not 2"
}
set flag_pin "NULL"
foreach pin {A B} {
  set net [[$flag_nor findITerm $pin] getNet]
  set driver [[driver_of $net] getInst]
  while {[regexp {^(HB|BUF)} [master_of $driver]]} {
    set driver [[driver_of [[$driver findITerm A] getNet]] getInst]
  }
  if {$driver eq $busy_gate} {
    set flag_pin $pin
  }
}
if {$flag_pin eq "NULL"} {
  eco_fail "[$flag_nor getName] does not take [$busy_gate getName]'s output"
}
lassign [centre $flag_nor] fx fy
set aoi [nearest_spare $block aoi22 $fx $fy]
lassign [centre $aoi] ax ay
set inv [nearest_spare $block inv $ax $ay]
set busy_n [new_net $block eco3_release_busy_next_n]
set busy [new_net $block eco3_release_busy_next]
$aoi setDoNotTouch 0
$inv setDoNotTouch 0
reconnect $aoi A1 [lindex $request_nets 0]
reconnect $aoi A2 [lindex $request_nets 1]
reconnect $aoi B1 [[$busy_gate findITerm A2] getNet]
reconnect $aoi B2 [[$busy_gate findITerm A3] getNet]
reconnect $aoi Y $busy_n
reconnect $inv A $busy_n
reconnect $inv Y $busy
reconnect $flag_nor $flag_pin $busy
$aoi setDoNotTouch 1
$inv setDoNotTouch 1
$busy_n setDoNotTouch 1
$busy setDoNotTouch 1

set changes [open $::env(ECO_REPORTS)/eco3_changes.txt w]
puts $changes [format "release: %s/%s from %s and %s (%s, %s), in place of %s's output" \
  [$flag_nor getName] $flag_pin [$aoi getName] [$inv getName] [master_of $aoi] [master_of $inv] [$busy_gate getName]]

# Spare BUFs for core_rst_n at each edge
# The gate inputs are split into the west and east halves of the die; each half gets as many of
# its nearest spare BUFs as ECO_BUFFER_FANOUT asks, and each BUF the inputs in turn from south to
# north.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set halves {west {} east {}}
foreach iterm $moves {
  lassign [centre [$iterm getInst]] x y
  dict lappend halves [expr {$x < $middle ? "west" : "east"}] [list $iterm $x $y]
}
set fanout $::env(ECO_BUFFER_FANOUT)
set buffers 0
global_route -start_incremental
dict for {half inputs} $halves {
  if {![llength $inputs]} continue
  set count [expr {([llength $inputs] + $fanout - 1) / $fanout}]
  set sx 0.0
  set sy 0.0
  foreach input $inputs {
    set sx [expr {$sx + [lindex $input 1]}]
    set sy [expr {$sy + [lindex $input 2]}]
  }
  set sx [expr {$sx / [llength $inputs]}]
  set sy [expr {$sy / [llength $inputs]}]
  set inputs [lsort -real -index 2 $inputs]
  set per [expr {([llength $inputs] + $count - 1) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set buffer [nearest_spare $block buf $sx $sy]
    # The copy of core_rst_n driven nearest to the BUF
    set copy "NULL"
    foreach net $core_copies {
      set near [distance [[driver_of $net] getInst] $buffer]
      if {$copy eq "NULL" || $near < $copy_near} {
        set copy $net
        set copy_near $near
      }
    }
    set net [new_net $block "eco3_core_rst_n_${half}_$k"]
    $buffer setDoNotTouch 0
    reconnect $buffer A $copy
    reconnect $buffer Y $net
    set group [lrange $inputs [expr {$k * $per}] [expr {($k + 1) * $per - 1}]]
    foreach input $group {
      set iterm [lindex $input 0]
      reconnect [$iterm getInst] [[$iterm getMTerm] getName] $net
    }
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr buffers
    puts $changes [format "%s: %s (%s) from %s, %.1f um from its driver, to %d gate inputs" \
      [$net getName] [$buffer getName] [master_of $buffer] [$copy getName] [expr {$copy_near / $dbu}] [llength $group]]
  }
}
foreach iterm $moves {
  puts $changes "moved: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([master_of [$iterm getInst]]) to [[$iterm getNet] getName]"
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
detailed_route -output_drc $::env(ECO_REPORTS)/eco3_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# The route must leave no marker
if {[file exists $::env(ECO_REPORTS)/eco3_route_drc.rpt] && [file size $::env(ECO_REPORTS)/eco3_route_drc.rpt] > 0} {
  eco_fail "the route left markers, see $::env(ECO_REPORTS)/eco3_route_drc.rpt"
}
write_db $::env(ECO_OUT_DB)
puts "ECO done: [llength $moves] gate inputs moved to core_rst_n through $buffers spare BUFs, the release flag's busy term from spares, [dict size $touched] nets routed again"
