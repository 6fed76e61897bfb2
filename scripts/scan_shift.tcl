# Chain lengths, harness and file list of the scan shift test of one level

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
source $script_dir/netlist.tcl

set top $::env(SCAN_TOP)
set out_dir [file normalize $::env(SCAN_OUT)]
file mkdir $out_dir
set models [simulation_models $project_dir]

set modules [read_netlist $::env(SCAN_NETLISTS)]
set cell_pins [read_cell_pins $models]
if {![dict exists $modules $top]} {
  puts "MISS  no module $top in $::env(SCAN_NETLISTS)"
  exit 1
}

# Cell models
set missing [write_cell_aliases $modules $cell_pins $out_dir/cell_aliases.v]
if {[llength $missing]} {
  puts "MISS  cells without a model: [join $missing {, }]"
  exit 1
}
proc pins_of {cell} {
  global modules cell_pins
  if {[dict exists $modules $cell]} {
    set pins {}
    dict for {name port} [dict get $modules $cell ports] {
      lappend pins $name [lindex $port 0]
    }
    return $pins
  }
  regsub {_ASAP7_75t_S?L$} $cell {_ASAP7_75t_R} cell
  if {[dict exists $cell_pins $cell]} {
    return [dict get $cell_pins $cell]
  }
  return {}
}

# Scan flops by clock port
# A chain is as long as the number of scan flops on its clock, so the count does not rely on
# the stitching under test. A clock is followed back through single-input cells (the tree's
# buffers and inverters) and clock gates to a port of the module.
proc clock_port {body net} {
  set assigns [dict get $body assigns]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $body ports $net]} {
      return $net
    }
    if {[dict exists $assigns $net]} {
      set net [dict get $assigns $net]
      continue
    }
    if {![dict exists $::drivers $net]} {
      return ""
    }
    lassign [dict get $::drivers $net] cell pins
    set inputs [lmap {pin direction} [pins_of $cell] { if {$direction eq "input"} { set pin } else continue }]
    if {[string match ICG* $cell]} {
      set net [dict get $pins CLK]
    } elseif {[llength $inputs] == 1} {
      set net [dict get $pins [lindex $inputs 0]]
    } else {
      return ""
    }
  }
  return ""
}

proc flop_counts {module} {
  global modules
  set body [dict get $modules $module]
  set ::drivers {}
  dict for {name inst} [dict get $body insts] {
    lassign $inst cell pins
    foreach {pin direction} [pins_of $cell] {
      if {$direction eq "output" && [dict exists $pins $pin]} {
        dict set ::drivers [net_name [dict get $pins $pin]] $inst
      }
    }
  }
  set counts {}
  dict for {name inst} [dict get $body insts] {
    lassign $inst cell pins
    if {![string match SDFH* $cell]} continue
    if {[spare_flop $name $pins]} {
      dict incr ::spare_flops $module
      continue
    }
    dict incr counts [clock_port $body [net_name [dict get $pins CLK]]]
  }
  return $counts
}

# Spare flops stay off the chains (Kilwinning-RRU specification, Spare cells). Only a flop that
# is named as a spare and whose scan enable a tie cell holds is left out of the chain length.
set spare_flops {}
proc spare_flop {name pins} {
  if {![string match spare_g* $name] || ![dict exists $pins SE]} {
    return 0
  }
  set net [net_name [dict get $pins SE]]
  if {![dict exists $::drivers $net]} {
    return 0
  }
  string match TIE* [lindex [dict get $::drivers $net] 0]
}

proc chain_plan {module} {
  set config $::project_dir/flow/$module/config.mk
  if {![file exists $config]} {
    return {}
  }
  set file [open $config]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*(?:export\s+)?SCAN_CHAINS\s*[:?]?=\s*(.*?)\s*$} $text -> chains]} {
    return {}
  }
  set plan {}
  foreach chain $chains {
    lassign [split $chain :] index clock
    dict set plan $index $clock
  }
  return $plan
}

# Chain table
# The chain plan of a level is SCAN_CHAINS in its flow settings. At the top, the chains of bank b
# follow as 2b and 2b+1 (Kilwinning-RRU interface, Scan), b being the last number in the name of
# the bank instance. The table maps a chain index to {clock length where}.
set table {}
set misses 0
proc add_chains {module offset where} {
  global table misses
  set counts [flop_counts $module]
  set plan [chain_plan $module]
  if {![dict size $plan]} {
    puts "MISS  no SCAN_CHAINS in the flow settings of $module"
    incr misses
  }
  dict for {index clock} $plan {
    set length [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
    dict set table [expr {$offset + $index}] [list $clock $length $where]
    if {$length == 0} {
      puts "MISS  chain [expr {$offset + $index}]: no scan flop on $clock in $where"
      incr misses
    }
  }
  if {[dict exists $counts ""]} {
    puts "MISS  [dict get $counts ""] scan flops in $where whose clock reaches no port"
    incr misses
  }
  if {[dict exists $::spare_flops $module]} {
    puts "[dict get $::spare_flops $module] spare flops in $where stay off the chains"
  }
}

add_chains $top 0 $top
dict for {name inst} [dict get $modules $top insts] {
  set cell [lindex $inst 0]
  if {[dict exists $modules $cell] && [regexp {(\d+)\D*$} $name -> number]} {
    set block_chains [dict size [chain_plan $cell]]
    add_chains $cell [expr {$number * $block_chains}] $name
  }
}

set width [lindex [dict get $modules $top ports scan_in] 1]
for {set index 0} {$index < $width} {incr index} {
  if {![dict exists $table $index]} {
    puts "MISS  scan_in\[$index\] belongs to no chain of the plan"
    incr misses
    continue
  }
  lassign [dict get $table $index] clock length where
  puts [format "chain %-2d %-8s %5d scan flops in %s" $index $clock $length $where]
  if {$clock ni {clk ring_clk}} {
    puts "MISS  chain $index: clock $clock is neither clk nor ring_clk"
    incr misses
  }
}
if {[dict size $table] != $width} {
  puts "MISS  the plan has [dict size $table] chains and scan_in has $width bits"
  incr misses
}
if {$misses} {
  exit 1
}

# Harness
# Both resets are held deasserted and scan_en high, and every other input is held at 0.
set file [open $out_dir/scan_dut.sv w]
puts $file "module scan_dut (\n  input logic clk,\n  input logic ring_clk,"
puts $file "  input logic \[[expr {$width - 1}]:0\] scan_in,\n  output logic \[[expr {$width - 1}]:0\] scan_out\n);\n"
set connections {}
foreach port [dict get $modules $top order] {
  lassign [dict get $modules $top ports $port] direction
  if {$port in {clk ring_clk scan_in scan_out}} {
    lappend connections ".$port\($port\)"
  } elseif {$direction eq "output"} {
    lappend connections ".$port\(\)"
  } elseif {$port eq "scan_en" || [string match *rst_n $port]} {
    lappend connections ".$port\('1\)"
  } else {
    lappend connections ".$port\('0\)"
  }
}
puts $file "  $top dut (\n    [join $connections ",\n    "]\n  );\n\nendmodule"
close $file

set file [open $out_dir/scan_chains.svh w]
puts $file "localparam int CHAINS = $width;"
set lengths [lmap index [lsort -integer [dict keys $table]] { lindex [dict get $table $index] 1 }]
set rings [lmap index [lsort -integer [dict keys $table]] { expr {[lindex [dict get $table $index] 0] eq "ring_clk"} }]
puts $file "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_ON_RING \[CHAINS\] = '{[join $rings {, }]};"
close $file

set file [open $out_dir/files.f w]
puts $file [join [concat $models $out_dir/cell_aliases.v $::env(SCAN_NETLISTS) \
  $out_dir/scan_dut.sv $script_dir/scan_shift_tb.sv] "\n"]
close $file
