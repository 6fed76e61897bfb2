# Reader for the flat gate-level Verilog that synthesis and layout write

# Modules of one or more netlists, as a dict:
#   module -> ports  -> {name {direction width}}
#          -> order  -> port names in declaration order
#          -> insts  -> {name {cell pins}}, pins a dict of pin -> net expression
#          -> assigns -> {lhs rhs}
proc read_netlist {paths} {
  set modules {}
  foreach path $paths {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text

    foreach body [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
      set statements [split $body {;}]
      if {![regexp {module\s+(\S+)\s*\(} [lindex $statements 0] -> module]} {
        error "no module header in $path"
      }
      set ports {}
      set order {}
      set insts {}
      set assigns {}
      foreach statement [lrange $statements 1 end] {
        set statement [string trim $statement]
        if {[regexp {^(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction msb lsb names]} {
          set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
          foreach name [split $names ,] {
            set name [string trim $name]
            dict set ports $name [list $direction $width]
            lappend order $name
          }
        } elseif {[regexp {^assign\s+([^=]+)=(.*)$} $statement -> lhs rhs]} {
          lappend assigns [net_name $lhs] [net_name $rhs]
        } elseif {[regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell name connections]} {
          if {$cell in {wire reg supply0 supply1}} continue
          set pins {}
          foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
            dict set pins $pin [string trim $net]
          }
          dict set insts [net_name $name] [list $cell $pins]
        }
      }
      dict set modules $module [dict create ports $ports order $order insts $insts assigns $assigns]
    }
  }
  return $modules
}

# A net or instance name without the escape and its closing blank
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Port directions of cell models: Verilog-1995 headers (the kit) and ANSI headers (the project's
# macro models). Returns cell -> {pin direction}.
proc read_cell_pins {paths} {
  set cells {}
  foreach path $paths {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
      if {![regexp {\mmodule\s+(\w+)\s*([^;]*);(.*)$} $chunk -> cell header body]} continue
      set header [string trim $header "() \t\n"]
      set declarations [split $header ,]
      foreach statement [split $body {;}] {
        if {[regexp {^\s*(input|output|inout)\M} $statement]} {
          lappend declarations {*}[split $statement ,]
        }
      }
      set pins {}
      set direction ""
      foreach declaration $declarations {
        regexp {^\s*(input|output|inout)\M} $declaration -> direction
        if {$direction ne "" && [regexp {(\w+)\s*$} $declaration -> name]} {
          dict set pins $name $direction
        }
      }
      dict set cells $cell $pins
    }
  }
  return $cells
}

# The kit models cover RVT only. Every LVT and SLVT cell of a netlist gets a module of its own name
# that instantiates its RVT twin, since the three flavors share one function.
# Returns the cells that have no model at all.
proc write_cell_aliases {modules cell_pins path} {
  set used {}
  dict for {module body} $modules {
    dict for {name inst} [dict get $body insts] {
      dict set used [lindex $inst 0] 1
    }
  }
  set file [open $path w]
  set missing {}
  foreach cell [lsort [dict keys $used]] {
    if {[dict exists $modules $cell] || [dict exists $cell_pins $cell]} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $cell -> base flavor] || ![dict exists $cell_pins ${base}R]} {
      lappend missing $cell
      continue
    }
    set pins [dict keys [dict get $cell_pins ${base}R]]
    if {![llength $pins]} {
      puts $file "module $cell;\nendmodule\n"
      continue
    }
    puts $file "module $cell ([join $pins {, }]);"
    dict for {pin direction} [dict get $cell_pins ${base}R] {
      puts $file "  $direction $pin;"
    }
    puts $file "  ${base}R twin ([join [lmap pin $pins { format ".%s(%s)" $pin $pin }] {, }]);"
    puts $file "endmodule\n"
  }
  close $file
  return $missing
}

# Simulation models of a netlist: the kit's RVT cell models and the project's macro models
proc simulation_models {project_dir} {
  set cell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  concat [lsort [glob $cell_dir/asap7sc7p5t_*_RVT_*.v]] $cell_dir/empty.v [lsort [glob $project_dir/models/*.sv]]
}
