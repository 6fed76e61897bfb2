# Scan stitching by location after the first global placement, one chain per clock
#
# SCAN_CHAINS lists index:clock pairs; chain k runs from scan_in[k] to scan_out[k] through every
# scan flop clocked by that clock port. The flops only have QN, so each stage inverts. An odd
# chain gets an inverter at its end, which makes every chain pass its input through unchanged.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_terms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }
}

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[lindex [input_terms $inst] 0] getNet]
    }
  }
  return ""
}

# Registers that reach a pin through at most a few gates, backward or forward
proc registers_near {iterm direction {depth 4}} {
  set found {}
  set nets [list [$iterm getNet]]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {$direction eq "back"} {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set terms [list $driver]
      } else {
        set terms [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
      }
      foreach term $terms {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
          if {$level > 0 || $direction eq "back"} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        if {$direction eq "back"} {
          foreach input [input_terms $inst] {
            lappend next [$input getNet]
          }
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  dict values $found
}

# Scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] [clock_port [$inst findITerm CLK]]
  }
}

# Crossing receivers
# A flop whose data comes from a flop of the other clock is the first stage of a synchronizer, or
# a register that such a stage qualifies. A first stage is followed in its chain by the one flop
# that it feeds (the second stage), and no chain ends on a receiver.
set receivers {}
set follower {}
dict for {name clock} $flops {
  set inst [$block findInst $name]
  set crossing 0
  foreach source [registers_near [$inst findITerm D] back] {
    if {[dict exists $flops [$source getName]] && [dict get $flops [$source getName]] ne $clock} {
      set crossing 1
    }
  }
  if {!$crossing} continue
  dict set receivers $name 1
  set loads [registers_near [$inst findITerm QN] forward 3]
  if {[llength $loads] == 1} {
    set next [[lindex $loads 0] getName]
    if {[dict exists $flops $next] && [dict get $flops $next] eq $clock && $next ne $name} {
      dict set follower $name $next
    }
  }
}
set followed [dict values $follower]

# Order by location
# Each chain runs down the west half of the core in serpentine bands and back up the east half,
# so that both of its ends lie near the spine edge, where the scan pins are.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set band_height [expr {round(2.7 * $dbu)}]

proc band_key {inst middle core band_height} {
  lassign [$inst getLocation] x y
  if {$x < $middle} {
    set band [expr {([$core yMax] - $y) / $band_height}]
    set half 0
  } else {
    set band [expr {1000000 + ($y - [$core yMin]) / $band_height}]
    set half 1
  }
  set along [expr {$band % 2 ? -$x : $x}]
  list $band $along
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  set units {}
  dict for {name flop_clock} $flops {
    if {$flop_clock ne $clock || $name in $followed} continue
    lassign [band_key [$block findInst $name] $middle $core $band_height] band along
    lappend units [list $band $along $name]
  }
  set order {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $units]]] {
    set name [lindex $unit 2]
    lappend order $name
    while {[dict exists $follower $name]} {
      set name [dict get $follower $name]
      lappend order $name
    }
  }
  if {![llength $order]} {
    error "scan_stitch: no scan flop on $clock for chain $index"
  }
  while {[dict exists $receivers [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # Stitch
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $qn connect $net
    }
    puts $report "chain $index $clock $position $name"
    incr position
  }

  # Chain end
  # The RTL ties scan_out low; that tie goes and the last stage drives the port.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  if {[llength $order] % 2} {
    set last [$block findInst [lindex $order end]]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_out_inverter_$index"]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_$index"]
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[$last getLocation]
    $inverter setPlacementStatus PLACED
    foreach supply {VDD VSS} {
      [$inverter findITerm $supply] connect [$block findNet $supply]
    }
  }
  $scan_out connect $net
  puts "Scan chain $index: $clock, [llength $order] flops, [expr {[llength $order] % 2 ? "inverter at the end" : "no inverter"}]"
}
close $report
puts "Scan receivers of the other clock: [dict size $receivers], synchronizer pairs kept together: [dict size $follower]"
