# Flat timing of the top and its eight banks, at one corner in one mode

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)

# Inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set bank_spef $::env(FLAT_BANK_SPEF)
set sdc $::env(FLAT_SDC)
set libs $::env(FLAT_LIBS)
foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc {*}$libs] {
  if {![file readable $file]} {
    puts "MISS input $file is missing"
    exit 1
  }
}
if {![llength $libs]} {
  puts "MISS input no Liberty files for $corner"
  exit 1
}

# Design
# The bank netlist defines rru_bank once, and the top instantiates it eight times. Nothing may
# stay an empty box, because an empty bank has no paths and would time clean.
foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $bank_netlist
if {![link_design -no_black_boxes rru_top]} {
  puts "MISS link some cell of the netlists is in no Liberty file"
  exit 1
}

set banks {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_bank_$index]
  if {$cell eq "" || [get_property $cell ref_name] ne "rru_bank" || ![get_property $cell is_hierarchical]} {
    puts "MISS bank u_bank_$index is not a linked copy of rru_bank"
    exit 1
  }
  lappend banks u_bank_$index
}
set copies [llength [get_cells -filter "ref_name == rru_bank" *]]
if {$copies != 8} {
  puts "MISS bank the top holds $copies copies of rru_bank, not 8"
  exit 1
}

# Parasitics
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# Top clock before its tree
# A placed top has no clock tree, so each clock port drives every spine register and bank tap
# on one net, and the delay of that net means nothing. Until the tree is built, every load of
# a clock port takes the edge at time zero with the slew of a tree leaf, and each bank's own
# tree is timed as routed from there. Path reports still show the port's drive delay, and take
# the same amount back on the next line.
set top_clock $::env(FLAT_TOP_CLOCK)
if {$top_clock eq "ideal"} {
  set leaf_slew 20
  foreach port {clk ring_clk} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
    foreach pin $loads {
      set_assigned_delay -net -from [get_ports $port] -to $pin 0
    }
    set_assigned_transition $leaf_slew [concat $loads [get_ports $port]]
  }
} else {
  set ::clock_tree_built 1
}

# Constraints
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints derate every cell by 5%. The banks' SRAMs and regfiles have typical
# views only, so their arcs take 10% each way, as the bank's own constraints give them. They are
# found as the memory instances of the netlist, not by name, so that every bucket SRAM is derated.
set memories [get_cells -hierarchical -quiet -filter "is_memory"]
if {![llength $memories]} {
  puts "MISS derate no memory instance in the banks"
  exit 1
}
set macro_cells [get_lib_cells -of_objects $memories]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# The wide-bucket derivative's bank constraints derate the macros' setup and hold checks too.
if {[info exists ::env(FLAT_BANK_VARIANT)] && $::env(FLAT_BANK_VARIANT) eq "wide"} {
  set_timing_derate -cell_check -early 1.10 $macro_cells
  set_timing_derate -cell_check -late 1.10 $macro_cells
}

set report [open $out.rpt w]
set figures [open $out.tsv w]

proc section {title script} {
  with_output_to_variable text {
    uplevel 1 $script
  }
  puts $::report "== $title"
  puts $::report [string trimright $text]
  puts $::report ""
}

proc figure {args} {
  puts $::figures [join $args \t]
}

section "Inputs" {
  puts "mode $mode, corner $corner, top clock $top_clock"
  puts "parasitics: $::env(FLAT_SOURCES)"
  puts "top netlist $top_netlist"
  puts "top SPEF $top_spef"
  puts "bank netlist $bank_netlist"
  puts "bank SPEF $bank_spef, read for [join $banks {, }]"
  puts "constraints $sdc"
  puts "commit $::env(FLAT_COMMIT)"
  report_parasitic_annotation
}
figure mode $mode
figure corner $corner
figure top_clock $top_clock
figure top_parasitics $::env(FLAT_TOP_PARASITICS)
figure sources $::env(FLAT_SOURCES)
figure commit $::env(FLAT_COMMIT)

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
section "Slack" {
  puts [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
  puts [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
}
figure slack setup [format %.2f $setup_wns] [format %.2f $setup_tns]
figure slack hold [format %.2f $hold_wns] [format %.2f $hold_tns]

section "Setup endpoints" {
  report_checks -path_delay max -group_path_count 20 -format end -digits 1
}
section "Hold endpoints" {
  report_checks -path_delay min -group_path_count 20 -format end -digits 1
}
section "Worst setup paths" {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
section "Worst hold paths" {
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Places
# Every bank port is registered on both sides, so each path through a port runs from a
# register in one place (the spine, a bank, or a top port) to a register in another.
proc place_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[regexp {^(u_bank_[0-7])/} [get_full_name $pin] -> bank]} {
    return $bank
  }
  return spine
}

proc place_rank {place} {
  dict get {port 0 spine 1 u_bank_0 2 u_bank_1 3 u_bank_2 4 u_bank_3 5 u_bank_4 6 u_bank_5 7 u_bank_6 8 u_bank_7 9} $place
}

proc check_of {side} {
  expr {$side eq "max" ? "setup" : "hold"}
}

# Bank references
# A bank's port delays count from the mean clock arrival at its registers, as the bank's own
# constraints take them. The macros are left out, since they are no sinks of the bank's tree.
set reference {}
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set place [place_of $pin]
    if {$place in {port spine} || [string match fake* [get_property [$pin instance] ref_name]]} {
      continue
    }
    # Spare flops (Kilwinning-RRU specification, Spare cells) sit behind clock gates whose
    # enables are tied low, so they carry no arrival.
    if {[regexp {(^|/)spare_g\d+_} [get_full_name $pin]]} {
      continue
    }
    dict lappend arrivals $place [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  foreach bank $banks {
    if {![dict exists $arrivals $bank]} {
      puts "MISS reference no register of $bank is clocked by $clock"
      exit 1
    }
    set times [dict get $arrivals $bank]
    dict set reference $bank $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    figure reference $bank $clock [format %.2f [dict get $reference $bank $clock]] [llength $times]
  }
  figure period $clock [format %.1f [get_property [get_clocks $clock] period]]
}

# Paths through the bank ports
# Every endpoint reached through a bank pin keeps its worst path. Of the paths through one pin
# that start and end on one clock, the worst gives the port's outside and inside delays, both
# counted as the bank's input and output delays count. For an input the outside delay is the
# arrival at the first cell pin inside the bank, and for an output it runs from the required time
# at the last cell pin inside the bank to the capture edge. So a boundary net's wire counts
# outside. Inside is the largest delay that the bank's own paths leave for setup, or the
# smallest that its hold needs.
proc group_of {from to port} {
  if {$from eq "port" || $to eq "port"} {
    return port
  }
  if {$from eq "spine"} {
    return spine_to_bank
  }
  if {$to eq "spine"} {
    return bank_to_spine
  }
  switch -glob $port {
    chain_* { return chain }
    ring_* { return ring }
  }
  return bank_to_bank
}

# The arrival at the boundary is read from the path's report, because the point objects of a
# path are freed with it in this timer, and reading them later returned garbage.
proc boundary_arrival {start stop pin side bank direction} {
  with_output_to_variable text {
    report_checks -from $start -through $pin -to $stop -path_delay $side -format full -digits 3
  }
  set previous {}
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time name]} {
      continue
    }
    set inside [string match $bank/* $name]
    if {$direction eq "input" && $inside} {
      return $time
    }
    if {$direction eq "output" && !$inside && $previous ne ""} {
      return $previous
    }
    set previous [expr {$inside ? $time : ""}]
  }
  return {}
}

set crossing {}
set ports {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set port [get_property $pin name]
    if {$port in {clk ring_clk}} {
      continue
    }
    set direction [get_property $pin direction]
    foreach side {max min} {
      set worst {}
      foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set stop [get_property $path endpoint]
        set slack [get_property $path slack]
        set key [list $side [get_full_name $start] [get_full_name $stop]]
        if {![dict exists $crossing $key] || $slack < [lindex [dict get $crossing $key] 2]} {
          set from [place_of $start]
          set to [place_of $stop]
          dict set crossing $key [list $from $to $slack $start $stop [group_of $from $to $port]]
        }
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
          continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $path [get_name $capture]]
        }
      }
      if {$worst eq ""} {
        figure port $bank $port $direction [check_of $side] none
        continue
      }

      lassign $worst slack path clock
      set start [get_property $path startpoint]
      set stop [get_property $path endpoint]
      set arrival [boundary_arrival $start $stop $pin $side $bank $direction]
      if {$arrival eq ""} {
        puts "MISS port no cell pin of $bank on the worst path through $bank/$port"
        exit 1
      }
      set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
      set base [dict get $reference $bank $clock]
      set period [get_property [get_clocks $clock] period]
      if {$direction eq "input"} {
        set outside [expr {$arrival - $base}]
        set inside [expr {$required - $base}]
      } elseif {$side eq "max"} {
        set outside [expr {$period + $base - $required}]
        set inside [expr {$period + $base - $arrival}]
      } else {
        set outside [expr {$base - $required}]
        set inside [expr {$base - $arrival}]
      }
      set start [get_full_name $start]
      set stop [get_full_name $stop]
      dict set ports [list $bank $port $side] [list $direction $clock $outside $inside $slack $start $stop]
      figure port $bank $port $direction [check_of $side] $clock [format %.2f $outside] [format %.2f $inside] \
        [format %.2f $slack] $start $stop
    }
  }
}

# Paths at the top's ports
set top_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk ring_clk}} {
    lappend top_inputs $port
  }
}
set at_ports {}
foreach side {max min} {
  foreach path [concat \
      [find_timing_paths -from $top_inputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] \
      [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]] {
    set start [get_property $path startpoint]
    set stop [get_property $path endpoint]
    dict set at_ports [list $side [get_full_name $start] [get_full_name $stop]] \
      [list [place_of $start] [place_of $stop] [get_property $path slack] $start $stop port]
  }
}

# Paths inside each level
# The worst few paths from the registers of each bank to its own registers, and the same for
# the spine. Paths into a bank's asynchronous pins are left to the slack above.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [place_of $pin] $pin
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict lappend data_pins [place_of $pin] $pin
}
set inside_paths {}
foreach place [concat $banks spine] {
  set group [expr {$place eq "spine" ? "inside_spine" : "inside_bank"}]
  foreach side {max min} {
    foreach path [find_timing_paths -from [dict get $clock_pins $place] -to [dict get $data_pins $place] \
        -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set stop [get_property $path endpoint]
      dict set inside_paths [list $side [get_full_name $start] [get_full_name $stop]] \
        [list $place $place [get_property $path slack] $start $stop $group]
    }
  }
}

# Worst path and path count for each pair of places and each side
set pairs {}
set counts {}
dict for {key path} $crossing {
  lassign $path from to slack start stop
  set pair [list $from $to [lindex $key 0]]
  dict incr counts $pair
  if {![dict exists $pairs $pair] || $slack < [lindex [dict get $pairs $pair] 0]} {
    dict set pairs $pair [list $slack $start $stop]
  }
}

proc pair_order {a b} {
  foreach index {0 1} {
    set difference [expr {[place_rank [lindex $a $index]] - [place_rank [lindex $b $index]]}]
    if {$difference} {
      return $difference
    }
  }
  return [string compare [lindex $a 2] [lindex $b 2]]
}

section "Boundary paths" {
  puts [format "%-10s %-10s %-6s %9s %6s  %s" from to check slack paths "worst path"]
  foreach pair [lsort -command pair_order [dict keys $pairs]] {
    lassign $pair from to side
    lassign [dict get $pairs $pair] slack start stop
    set count [dict get $counts $pair]
    puts [format "%-10s %-10s %-6s %9.1f %6d  %s -> %s" $from $to [check_of $side] $slack $count \
      [get_full_name $start] [get_full_name $stop]]
    figure boundary $from $to [check_of $side] [format %.2f $slack] $count [get_full_name $start] [get_full_name $stop]
  }
}

# Placements
# Each bank's paths in and out across its own boundary, for setup and hold.
section "Placements" {
  puts [format "%-10s %-6s %9s %6s %9s %6s" bank check into paths "out of" paths]
  foreach bank $banks {
    foreach side {max min} {
      set entering {}
      set leaving {}
      dict for {key path} $crossing {
        lassign $path from to slack
        if {[lindex $key 0] ne $side} {
          continue
        }
        if {$to eq $bank} {
          lappend entering $slack
        }
        if {$from eq $bank} {
          lappend leaving $slack
        }
      }
      set row [list $bank [check_of $side]]
      foreach slacks [list $entering $leaving] {
        lappend row [expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}] [llength $slacks]
      }
      puts [format "%-10s %-6s %9s %6d %9s %6d" {*}$row]
      figure placement {*}$row
    }
  }
}

# Path groups
# The worst paths of each group, for setup and hold.
set group_names {
  inside_bank "inside a bank"
  inside_spine "inside the spine"
  spine_to_bank "spine to bank"
  bank_to_spine "bank to spine"
  chain "bank to bank, release chain"
  ring "bank to bank, ring"
  bank_to_bank "bank to bank, other"
  port "port to register"
}
set every $inside_paths
foreach paths [list $crossing $at_ports] {
  dict for {key path} $paths {
    if {![dict exists $every $key] || [lindex $path 2] < [lindex [dict get $every $key] 2]} {
      dict set every $key $path
    }
  }
}
set grouped {}
dict for {key path} $every {
  lassign $path from to slack start stop group
  dict lappend grouped [list $group [lindex $key 0]] [list $slack $from $to $start $stop]
}
set group_worst {}
section "Path groups" {
  puts "Paths inside a level are the worst five from each bank and from the spine. Paths across a"
  puts "boundary are the worst path to each endpoint."
  puts ""
  puts [format "%-28s %-6s %9s %6s  %s" group check slack paths path]
  dict for {group title} $group_names {
    foreach side {max min} {
      if {![dict exists $grouped [list $group $side]]} {
        if {$group ne "bank_to_bank"} {
          puts [format "%-28s %-6s %9s" $title [check_of $side] none]
        }
        continue
      }
      set paths [lsort -real -index 0 [dict get $grouped [list $group $side]]]
      set count [llength $paths]
      foreach path [lrange $paths 0 2] {
        lassign $path slack from to start stop
        puts [format "%-28s %-6s %9.1f %6d  %s -> %s" $title [check_of $side] $slack $count \
          [get_full_name $start] [get_full_name $stop]]
      }
      lassign [lindex $paths 0] slack from to start stop
      dict set group_worst [list $group $side] [list $start $stop]
      figure group $group [check_of $side] [format %.2f $slack] $count $from $to [get_full_name $start] [get_full_name $stop]
    }
  }
}

# Bank ports, by port and bank
# The worst bit of each port: the largest outside delay for setup and the smallest for hold.
set buses {}
dict for {key values} $ports {
  lassign $key bank port side
  lassign $values direction clock outside inside slack
  regsub {\[[0-9]+\]$} $port {} bus
  set bus_key [list $bus $bank $side $clock]
  if {[dict exists $buses $bus_key]} {
    set sign [expr {$side eq "max" ? 1 : -1}]
    if {$sign * $outside <= $sign * [lindex [dict get $buses $bus_key] 1]} {
      continue
    }
  }
  dict set buses $bus_key [list $direction $outside $inside $slack $port $clock]
}
section "Bank ports" {
  puts "Outside and inside delays in ps from the bank's mean clock arrival, as its input and"
  puts "output delays count. Setup takes the largest outside delay of a port's bits, hold the smallest."
  puts ""
  puts [format "%-16s %-9s %-6s %-8s %-6s %9s %9s %9s  %s" port bank dir clock check outside inside slack bit]
  foreach bus_key [lsort [dict keys $buses]] {
    lassign $bus_key bus bank side clock
    lassign [dict get $buses $bus_key] direction outside inside slack port
    puts [format "%-16s %-9s %-6s %-8s %-6s %9.1f %9.1f %9.1f  %s" $bus $bank $direction $clock [check_of $side] \
      $outside $inside $slack $port]
  }
}

# Worst path of each group in full
section "Worst group paths" {
  dict for {group title} $group_names {
    foreach side {max min} {
      if {![dict exists $group_worst [list $group $side]]} {
        continue
      }
      lassign [dict get $group_worst [list $group $side]] start stop
      puts "$title, [check_of $side]:"
      report_checks -from $start -to $stop -path_delay $side -format full_clock_expanded -digits 1
    }
  }
}

# Clock taps and register arrivals, for the hand-off report
if {$mode eq "func"} {
  source [file join [file dirname [info script]] tap_report.tcl]
}

close $figures
close $report
puts "Flat timing written to $out.rpt"
