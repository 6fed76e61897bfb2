# Area of the hold cells of one level, by population, from a DEF written after hold repair
#
#   tclsh check_hold_cells.tcl LEVEL DEF LEF...
#
# Hold cells must stay under 10% of the cell area at each level (Kilwinning-RRU specification,
# Hold cells). Hold repair names each cell it inserts hold<N>. Cell area counts standard cells
# alone, without macros, bank instances, taps, fill and decaps.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/layout.tcl

set hold_limit 10.0
set level [lindex $argv 0]
set def [read_def [lindex $argv 1]]
set macros [read_lef_macros [lrange $argv 2 end]]
set components [dict get $def components]
set ports [dict get $def pins]

# Cell area and hold cells
set cell_area 0.0
set cell_count 0
set hold_cells {}
set sized_cells {}
set unknown_masters {}
dict for {name component} $components {
  set master [lindex $component 0]
  if {![dict exists $macros $master]} {
    dict set unknown_masters $master 1
    continue
  }
  set class [dict get $macros $master class]
  if {$class eq "BLOCK" || [physical_only $master $macros]} continue
  set area [expr {[dict get $macros $master width] * [dict get $macros $master height]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^hold\d+$} $name] && [regexp {^(HB|BUF|DLY)} $master]} {
    dict set hold_cells $name $area
  } elseif {[regexp {^(HB|DLY)} $master]} {
    dict set sized_cells $name $area
  }
}
if {[dict size $unknown_masters]} {
  puts "MISS  masters missing from the LEF files: [lrange [dict keys $unknown_masters] 0 9]"
  exit 1
}
if {$cell_count == 0} {
  puts "MISS  $level: no standard cell in [lindex $argv 1]"
  exit 1
}

# Pins and nets of every instance
set instance_terms {}
dict for {net terms} [dict get $def nets] {
  foreach term $terms {
    lassign $term instance pin
    if {$instance ne "PIN"} {
      dict lappend instance_terms $instance [list $pin $net]
    }
  }
}

proc direction {term} {
  lassign $term instance pin
  if {$instance eq "PIN"} {
    # A top-level input drives its net, and an output is a load.
    return [expr {[dict get $::ports $pin] eq "INPUT" ? "OUTPUT" : "INPUT"}]
  }
  set master [lindex [dict get $::components $instance] 0]
  if {[dict exists $::macros $master pins $pin]} {
    return [dict get $::macros $master pins $pin]
  }
  return ""
}

# Ends of each hold cell
# A hold cell serves the loads behind it and the driver in front of it, found through any
# buffers, inverters and delay cells on the way, port buffers and other hold cells included.
# Hold cells that hang on one driver side by side serve different loads and are judged apart.
proc terms_on {instance side} {
  set found {}
  foreach term [dict get $::instance_terms $instance] {
    lassign $term pin net
    if {[direction [list $instance $pin]] ne $side} continue
    foreach other [dict get $::def nets $net] {
      if {[lindex $other 0] ne $instance} {
        lappend found $other
      }
    }
  }
  return $found
}

proc is_repeater {instance} {
  expr {$instance ne "PIN" && [regexp {^(BUF|INV|HB|DLY|CKINV|CKBUF)} [lindex [dict get $::components $instance] 0]]}
}

proc cell_ends {cell} {
  set ends {}
  set ahead $cell
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach term [terms_on $ahead INPUT] {
      if {[direction $term] eq "OUTPUT"} {
        set driver $term
      }
    }
    if {$driver eq ""} break
    if {![is_repeater [lindex $driver 0]]} {
      lappend ends $driver
      break
    }
    set ahead [lindex $driver 0]
  }
  set pending [list $cell]
  set seen [dict create $cell 1]
  while {[llength $pending]} {
    set behind [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [terms_on $behind OUTPUT] {
      set instance [lindex $term 0]
      if {[direction $term] ne "INPUT" || [dict exists $seen $instance]} continue
      if {[is_repeater $instance]} {
        dict set seen $instance 1
        lappend pending $instance
      } else {
        lappend ends $term
      }
    }
  }
  return $ends
}

# Populations
# A hold cell belongs to the first population that one of its ends matches: a macro input, a scan
# path (an SI pin or a scan port), the release chain (chain_* ports and bank pins), a bank port
# (a port of the bank, or a pin of a bank instance at the top), else other. The project's own
# levels are the blocks named rru_*, and a level that holds none of them is a bank.
set has_partitions 0
dict for {name component} $components {
  set master [lindex $component 0]
  if {[dict get $macros $master class] eq "BLOCK" && [string match rru_* $master]} {
    set has_partitions 1
  }
}
set populations {{macro pins} {scan paths} {release chain} {bank ports} other}
proc population {ends} {
  set found 4
  foreach term $ends {
    lassign $term instance pin
    if {$instance eq "PIN"} {
      set master ""
      set class ""
    } else {
      set master [lindex [dict get $::components $instance] 0]
      set class [dict get $::macros $master class]
    }
    set partition [expr {$class eq "BLOCK" && [string match rru_* $master]}]
    if {$class eq "BLOCK" && !$partition} {
      set kind 0
    } elseif {($pin eq "SI" && [string match SDFH* $master]) || (($instance eq "PIN" || $partition) && [string match scan_* $pin])} {
      set kind 1
    } elseif {($instance eq "PIN" || $partition) && [string match chain_* $pin]} {
      set kind 2
    } elseif {$partition || ($instance eq "PIN" && !$::has_partitions)} {
      set kind 3
    } else {
      set kind 4
    }
    set found [expr {min($found, $kind)}]
  }
  return $found
}

proc value_of {values key default} {
  expr {[dict exists $values $key] ? [dict get $values $key] : $default}
}

set population_cells {}
set population_area {}
dict for {cell area} $hold_cells {
  set kind [population [cell_ends $cell]]
  dict lappend population_cells $kind $cell
  dict set population_area $kind [expr {[value_of $population_area $kind 0.0] + $area}]
}

# Report
puts [format "info  %s: %d standard cells, %.2f um² of cell area" $level $cell_count $cell_area]
set masters {}
dict for {name area} $hold_cells {
  dict incr masters [lindex [dict get $components $name] 0]
}
puts "info  [dict size $hold_cells] hold cells[expr {[dict size $masters] ? ": " : ""}][join [lmap {master count} [lsort -stride 2 -index 0 $masters] { format "%d %s" $count $master }] {, }]"
# Repair may also size an existing cell, such as a port buffer, to a delay cell. Such a cell
# would stand there anyway, so its area is shown and not counted.
set sized_area [tcl::mathop::+ 0.0 {*}[dict values $sized_cells]]
puts [format "info  %d other cells sized to delay cells, %.2f um² (not counted)" [dict size $sized_cells] $sized_area]
set hold_area 0.0
for {set kind 0} {$kind < [llength $populations]} {incr kind} {
  set cells [llength [value_of $population_cells $kind {}]]
  set area [value_of $population_area $kind 0.0]
  set hold_area [expr {$hold_area + $area}]
  puts [format "info  %-13s %6d cells %8.2f um² %6.2f%%" [lindex $populations $kind] $cells $area [expr {100.0 * $area / $cell_area}]]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share < $hold_limit}]
puts [format "%-5s hold cells %.2f um², %.2f%% of cell area (limit %.0f%%)" [expr {$ok ? "ok" : "MISS"}] $hold_area $share $hold_limit]
exit [expr {!$ok}]
