# Checks of a level's hand-off views in sta, one CHECK_STEP a session (lef, liberty, corners,
# parasitics, constraints). A missed figure prints MISS and ends the session with 1.

set design $::env(CHECK_DESIGN)
set views $::env(CHECK_VIEWS)
set step $::env(CHECK_STEP)
set misses 0
set checks 0

proc result {ok text} {
  incr ::checks
  puts "[format %-5s [expr {$ok ? "ok" : "MISS"}]] $text"
  if {!$ok} {
    incr ::misses
  }
}

proc finish {} {
  puts "$::design $::step: $::checks checks, $::misses missed"
  exit [expr {$::misses > 0}]
}

# The first few names of a list, for a result line
proc first_names {names} {
  if {![llength $names]} {
    return ""
  }
  return ": [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
}

# A view that is missing or does not read is a miss, and the step ends there.
proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    result 0 "[file tail $path] is missing or empty"
    finish
  }
  return $path
}

proc read_or_miss {what script} {
  if {[catch {uplevel 1 $script} message]} {
    result 0 "$what does not read: [lindex [split $message \n] 0]"
    finish
  }
}

# Ports of the netlist's top module, one name a bit: name -> input or output
proc netlist_ports {path module} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "module $module " $text]
  set end [string first "endmodule" $text $start]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set ports {}
  foreach {-> direction msb lsb name} [regexp -all -inline \
      {\n\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} [string range $text $start $end]] {
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  return $ports
}

# Input ports that no instance or assignment of the netlist reads
proc netlist_unread {path module ports} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first ";" $text [string first "module $module " $text]]
  set body [join [lsearch -all -inline -not -regexp [split [string range $text $start end] \n] \
    {^\s*(input|output|inout|wire)\s}] \n]
  set unread {}
  dict for {port direction} $ports {
    if {$direction ne "input"} continue
    set name [string map {[ \\[ ] \\]} $port]
    set pattern "\[(\\s,{=\]\\s*$name\\s*\[)\\s,};\]"
    if {![regexp $pattern $body]} {
      lappend unread $port
    }
  }
  return $unread
}

# Planned edge and layers of a port, from the first pattern that matches it
proc port_plan {plans port} {
  foreach {patterns plan} $plans {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $plan
      }
    }
  }
}

# Ports with a delay in a written SDC: port -> clocks. Continued lines are joined first.
proc sdc_port_clocks {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set clocks {}
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay\s} $line]} continue
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} continue
    foreach {-> names} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
      foreach port $names {
        if {![dict exists $clocks $port] || $clock ni [dict get $clocks $port]} {
          dict lappend clocks $port $clock
        }
      }
    }
  }
  return $clocks
}

set netlist [require $views/$design.v]
set ports [netlist_ports $netlist $design]
if {![dict size $ports]} {
  result 0 "$design.v has no module $design with ports"
  finish
}

switch -- $step {
  lef {
    # Planned edge and layers by port name, first match first, in the block's own frame
    # (Kilwinning-RRU specification, Pins, and the layout's pin scripts)
    set plans {
      rru_top {
        clk                          {south M7}
        {lkup_*}                     {west {M4 M6}}
        {upd_* rdc_* rls_*}          {east {M4 M6}}
        *                            {south M5}
      }
      rru_bank {
        {chain_in_* ring_in*}        {east M4}
        {chain_out_* ring_out*}      {west M4}
        *                            {north M5}
      }
    }
    set supply_layers {rru_top M9 rru_bank M5}
    if {![dict exists $plans $design]} {
      result 0 "no pin plan for $design"
      finish
    }

    set lef_path [require $views/$design.lef]
    set file [open $lef_path]
    set text [read $file]
    close $file
    result [regexp "\nMACRO $design\n.*?\n\\s*SIZE (\\S+) BY (\\S+) ;" $text -> width height] \
      "$design.lef has the macro $design with its size"
    if {![info exists width]} {
      finish
    }

    # Pins: name -> {use {{layer x0 y0 x1 y1} ...}}
    set pins {}
    set pin ""
    foreach line [split $text \n] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        PIN {
          set pin [lindex $words 1]
          set use SIGNAL
          set layer ""
          set shapes {}
        }
        USE {
          set use [lindex $words 1]
        }
        LAYER {
          set layer [lindex $words 1]
        }
        RECT {
          if {$pin ne ""} {
            lappend shapes [list $layer {*}[lrange $words 1 4]]
          }
        }
        END {
          if {$pin ne "" && [lindex $words 1] eq $pin} {
            dict set pins $pin [list $use $shapes]
            set pin ""
          }
        }
      }
    }

    # Signal pins
    set edges {}
    set tolerance 0.001
    dict for {port direction} $ports {
      if {![dict exists $pins $port]} {
        result 0 "$port has no pin"
        continue
      }
      lassign [port_plan [dict get $plans $design] $port] edge layers
      set placed 0
      set wrong_layers {}
      foreach shape [lindex [dict get $pins $port] 1] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ni $layers} {
          lappend wrong_layers $layer
        }
        switch $edge {
          west { set touches [expr {$x0 <= $tolerance}] }
          east { set touches [expr {$x1 >= $width - $tolerance}] }
          south { set touches [expr {$y0 <= $tolerance}] }
          north { set touches [expr {$y1 >= $height - $tolerance}] }
        }
        set placed [expr {$placed || $touches}]
      }
      if {!$placed || [llength $wrong_layers]} {
        result 0 "$port is not on the $edge edge on [join $layers { or }][first_names [lsort -unique $wrong_layers]]"
      } else {
        dict incr edges $edge
      }
    }
    dict for {edge count} $edges {
      puts "      $count pins on the $edge edge as planned"
    }
    result [expr {[tcl::mathop::+ 0 {*}[dict values $edges]] == [dict size $ports]}] \
      "[dict size $ports] ports of $design on their planned edges and layers"
    set extra [lmap name [dict keys $pins] {
      if {[dict exists $ports $name] || [lindex [dict get $pins $name] 0] ne "SIGNAL"} continue
      set name
    }]
    result [expr {![llength $extra]}] "[llength $extra] signal pins beyond the netlist's ports[first_names $extra]"

    # Supply pins
    # Only the supply layer may carry supply pin shapes, since a router at the next level
    # connects to any shape of a pin.
    set layer [dict get $supply_layers $design]
    foreach {net use} {VDD POWER VSS GROUND} {
      set count 0
      set other_layers {}
      if {[dict exists $pins $net] && [lindex [dict get $pins $net] 0] eq $use} {
        foreach shape [lindex [dict get $pins $net] 1] {
          if {[lindex $shape 0] eq $layer} {
            incr count
          } else {
            dict incr other_layers [lindex $shape 0]
          }
        }
      }
      result [expr {$count > 0}] "$net is a $use pin with $count shapes on $layer"
      result [expr {![dict size $other_layers]}] \
        "$net has pin shapes only on $layer[first_names [lmap {name number} $other_layers {format "%s %d" $name $number}]]"
    }
  }

  liberty {
    # One corner a session: with several corners loaded, the timer takes the first library's
    # clock tree delay at every corner.
    set corner $::env(CHECK_CORNER)
    set library ${design}_$corner
    file delete $::env(CHECK_WORK)/clock_to_output_$corner.txt
    set path [require $views/$library.lib]
    read_or_miss [file tail $path] { read_liberty $path }
    set port_clocks [sdc_port_clocks [require $views/$design.func.sdc]]
    set unread [netlist_unread $netlist $design $ports]
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
      result 0 "$library has no cell $design"
      finish
    }

    # Ports, bit by bit
    set lib_ports {}
    foreach pin [get_lib_pins $library/$design/*] {
      set bits [list $pin]
      if {[$pin is_bus]} {
        set bits {}
        set members [$pin member_iterator]
        while {[$members has_next]} {
          lappend bits [$members next]
        }
        $members finish
      }
      foreach bit $bits {
        dict set lib_ports [$bit name] [get_property $bit direction]
      }
    }
    set missing [lmap port [dict keys $ports] {
      if {[dict exists $lib_ports $port] && [dict get $lib_ports $port] eq [dict get $ports $port]} continue
      set port
    }]
    set extra [lmap port [dict keys $lib_ports] {
      if {[dict exists $ports $port]} continue
      set port
    }]
    result [expr {![llength $missing] && ![llength $extra]}] \
      "$library: [dict size $lib_ports] ports, [llength $missing] of the netlist's missing or turned, [llength $extra] extra[first_names [concat $missing $extra]]"

    # Arcs between each constrained port and its clocks. Inputs that nothing reads have none.
    set related {}
    foreach arcs [$cell timing_arc_sets] {
      set from [$arcs from]
      if {$from eq "NULL"} continue
      dict lappend related [[$arcs to] name] [$from name]
    }
    set bare {}
    dict for {port clocks} $port_clocks {
      if {$port in $unread} continue
      foreach clock $clocks {
        if {![dict exists $related $port] || $clock ni [dict get $related $port]} {
          lappend bare "$port/$clock"
        }
      }
    }
    result [expr {![llength $bare]}] \
      "$library: [llength $bare] of the [dict size $port_clocks] constrained ports without an arc from their clock, [llength $unread] unread ones aside[first_names $bare]"
    if {$misses} {
      finish
    }

    # Clock to output, from the clock port with the view's own clock tree, on a cell of the view
    # in a small wrapper
    set buses {}
    dict for {port direction} $ports {
      regexp {^([^\[]+)(?:\[(\d+)\])?$} $port -> name bit
      if {$bit eq ""} {
        dict set buses $name [list $direction "" ""]
      } elseif {![dict exists $buses $name]} {
        dict set buses $name [list $direction $bit $bit]
      } else {
        lassign [dict get $buses $name] - low high
        dict set buses $name [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      }
    }
    set declarations {}
    set connections {}
    dict for {name bus} $buses {
      lassign $bus direction low high
      lappend declarations "  $direction [expr {$low eq "" ? "" : "\[$high:$low\] "}]$name;"
      lappend connections ".$name\($name\)"
    }
    set wrapper $::env(CHECK_WORK)/${library}_probe.v
    set file [open $wrapper w]
    puts $file "module view_probe ([join [dict keys $buses] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $design u_view ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design view_probe

    foreach clock [lsort -unique [concat {*}[dict values $port_clocks]]] {
      create_clock -name $clock -period 10000 [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set figures {}
    dict for {port clocks} $port_clocks {
      if {[dict get $ports $port] ne "output"} continue
      foreach clock $clocks {
        set_output_delay 0 -clock $clock [get_ports $port]
      }
    }
    dict for {port clocks} $port_clocks {
      if {[dict get $ports $port] ne "output"} continue
      set ends [find_timing_paths -to [get_ports $port] -path_delay max]
      if {![llength $ends]} {
        result 0 "$library: no path from a clock to $port"
        continue
      }
      set end [lindex $ends 0]
      lappend figures [list [get_name [$end target_clk]] $port [expr {1e12 * [$end data_arrival_time]}]]
    }
    foreach clock [lsort -unique [lmap figure $figures { lindex $figure 0 }]] {
      set worst [lindex [lsort -real -decreasing -index 2 [lsearch -all -inline -index 0 $figures $clock]] 0]
      puts [format "      %s: %s clock to output at most %.1f ps (%s)" $library $clock [lindex $worst 2] [lindex $worst 1]]
    }
    set file [open $::env(CHECK_WORK)/clock_to_output_$corner.txt w]
    puts $file [join $figures \n]
    close $file
  }

  corners {
    # The clock to output of each output port at the fast corner against the slow one, from the
    # liberty steps of both
    lassign $::env(CHECK_CORNERS) slow fast
    foreach corner [list $slow $fast] {
      set file [open [require $::env(CHECK_WORK)/clock_to_output_$corner.txt]]
      foreach figure [split [string trim [read $file]] \n] {
        lassign $figure clock port delay
        dict set delays $corner $port $delay
      }
      close $file
    }
    set slower {}
    dict for {port delay} [dict get $delays $slow] {
      if {![dict exists $delays $fast $port] || [dict get $delays $fast $port] >= $delay} {
        lappend slower $port
      }
    }
    set count [dict size [dict get $delays $slow]]
    result [expr {$count > 0 && ![llength $slower]}] \
      "clock to output at $fast below $slow on [expr {$count - [llength $slower]}] of $count outputs[first_names $slower]"
  }

  parasitics {
    # The flow's own SPEF sets the baseline: nets that it leaves unannotated (unused outputs)
    # may stay so, and no others.
    foreach lib $::env(CHECK_LIB_FILES) {
      read_liberty $lib
    }
    read_or_miss $design.v { read_verilog $netlist }
    read_or_miss "the netlist of $design" { link_design $design }
    set spef [require $::env(CHECK_SPEF)]
    read_or_miss [file tail $spef] { read_spef $spef }
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
      result 0 "no annotation report for [file tail $spef]"
      finish
    }
    set unannotated [lsort [lmap line [lrange [split $report \n] 1 end] {
      set line [string trim $line]
      if {$line eq "" || [string match Found* $line]} continue
      set line
    }]]
    if {[info exists ::env(CHECK_BASELINE_OUT)]} {
      set file [open $::env(CHECK_BASELINE_OUT) w]
      puts $file [join $unannotated \n]
      close $file
      puts "      [file tail $spef]: $count unannotated drivers, kept as the baseline"
      finish
    }
    set file [open [require $::env(CHECK_BASELINE)]]
    set baseline [split [string trim [read $file]] \n]
    close $file
    set beyond [lmap pin $unannotated { if {$pin in $baseline} continue; set pin }]
    result [expr {![llength $beyond]}] \
      "[file tail $spef]: $count unannotated drivers, [llength $beyond] beyond the flow's [llength $baseline][first_names $beyond]"
    regexp {Found (\d+) partially unannotated drivers} $report -> partial
    result [expr {[info exists partial] && $partial == 0}] \
      "[file tail $spef]: [expr {[info exists partial] ? $partial : "no count of"}] partially annotated drivers"
  }

  constraints {
    set mode $::env(CHECK_MODE)
    foreach lib $::env(CHECK_LIB_FILES) {
      read_liberty $lib
    }
    read_or_miss $design.v { read_verilog $netlist }
    read_or_miss "the netlist of $design" { link_design $design }
    set sdc [require $views/$design.$mode.sdc]
    read_or_miss [file tail $sdc] { read_sdc $sdc }
    set clock_names [lmap clock [all_clocks] { get_name $clock }]
    result [expr {"clk" in $clock_names && "ring_clk" in $clock_names}] \
      "[file tail $sdc]: clocks [join $clock_names {, }]"

    # Every port other than a clock has a delay or is bounded from the port, as the resets are
    set file [open $sdc]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set bounded {}
    foreach {-> names} [regexp -all -inline {set_max_delay\s[^\n]*?-from \[get_ports \{([^\}]+)\}\]} $text] {
      lappend bounded {*}$names
    }
    set port_clocks [sdc_port_clocks $sdc]
    set free [lmap port [dict keys $ports] {
      if {$port in $clock_names || [dict exists $port_clocks $port] || $port in $bounded} continue
      set port
    }]
    result [expr {![llength $free]}] \
      "[file tail $sdc]: [dict size $port_clocks] ports with delays, [llength $bounded] bounded from the port, [llength $free] free[first_names $free]"
  }

  default {
    result 0 "no check step $step"
  }
}
finish
