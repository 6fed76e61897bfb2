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
# views only, so their arcs take 10% each way, as the bank's own constraints give them.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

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
  report_parasitic_annotation
}
figure mode $mode
figure corner $corner
figure top_clock $top_clock
figure top_parasitics $::env(FLAT_TOP_PARASITICS)
figure sources $::env(FLAT_SOURCES)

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

# Paths across the bank boundary
# Every bank port is registered on both sides, so each path through a port runs from a
# register in one place (the spine, a bank, or a top port) to a register in another. The worst
# path to each endpoint is kept, sorted by where it starts and ends. A path between two banks
# shows up through the outputs of one and the inputs of the other, and is counted once.
proc place_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[regexp {^(u_bank_[0-7])/} [get_full_name $pin] -> bank]} {
    return $bank
  }
  return spine
}

set crossing {}
foreach bank $banks {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins $bank/* -filter "direction == $direction"] {
      if {[get_property $pin name] ni {clk ring_clk}} {
        lappend pins $pin
      }
    }
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        dict set crossing [list $side [get_full_name $start] [get_full_name $stop]] \
          [list [place_of $start] [place_of $stop] [get_property $end slack] $start $stop]
      }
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
  set rank {port 0 spine 1 u_bank_0 2 u_bank_1 3 u_bank_2 4 u_bank_3 5 u_bank_4 6 u_bank_5 7 u_bank_6 8 u_bank_7 9}
  foreach index {0 1} {
    set difference [expr {[dict get $rank [lindex $a $index]] - [dict get $rank [lindex $b $index]]}]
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
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "%-10s %-10s %-6s %9.1f %6d  %s -> %s" $from $to $check $slack $count \
      [get_full_name $start] [get_full_name $stop]]
    figure boundary $from $to $check [format %.2f $slack] $count [get_full_name $start] [get_full_name $stop]
  }
}

# Every path through a bank port, for the port budgets
set listed {}
dict for {key path} $crossing {
  lassign $path from to slack start stop
  set check [expr {[lindex $key 0] eq "max" ? "setup" : "hold"}]
  lappend listed [list $from $to $check $slack [get_full_name $start] [get_full_name $stop]]
}
set listed [lsort -command pair_order [lsort -real -index 3 $listed]]
section "Every boundary path" {
  puts [format "%-10s %-10s %-6s %9s  %s" from to check slack path]
  foreach path $listed {
    lassign $path from to check slack start stop
    puts [format "%-10s %-10s %-6s %9.1f  %s -> %s" $from $to $check $slack $start $stop]
    figure path $from $to $check [format %.2f $slack] $start $stop
  }
}

# The worst hold path of each kind of crossing, in full
set worst {}
dict for {pair path} $pairs {
  lassign $pair from to side
  if {$side ne "min" || $from eq "port" || $to eq "port"} {
    continue
  }
  set kind [expr {$from eq "spine" ? "spine to bank" : ($to eq "spine" ? "bank to spine" : "bank to bank")}]
  if {![dict exists $worst $kind] || [lindex $path 0] < [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind $path
  }
}
section "Worst boundary hold paths" {
  foreach kind {"bank to bank" "spine to bank" "bank to spine"} {
    if {![dict exists $worst $kind]} {
      puts "$kind: no path"
      continue
    }
    lassign [dict get $worst $kind] slack start stop
    puts "$kind:"
    report_checks -from $start -to $stop -path_delay min -format full_clock_expanded -digits 1
  }
}

# Clock taps and register arrivals, for the hand-off report
if {$mode eq "func"} {
  source [file join [file dirname [info script]] tap_report.tcl]
}

close $figures
close $report
puts "Flat timing written to $out.rpt"
