# Readers for LEF and DEF, enough for cell counts, areas, connectivity and block placement

# Macros of LEF files: name -> {class CLASS width W height H pins {pin direction}}
proc read_lef_macros {paths} {
  set macros {}
  foreach path $paths {
    set file [open $path]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set macro [lindex $words 1]
          set pin ""
          dict set macros $macro [dict create class "" width 0.0 height 0.0 pins {}]
        }
        CLASS {
          if {$macro ne "" && $pin eq "" && [dict get $macros $macro class] eq ""} {
            dict set macros $macro class [string trim [join [lrange $words 1 end]] " ;"]
          }
        }
        SIZE {
          if {$macro ne ""} {
            dict set macros $macro width [lindex $words 1]
            dict set macros $macro height [lindex $words 3]
          }
        }
        PIN {
          if {$macro ne ""} {
            set pin [lindex $words 1]
          }
        }
        DIRECTION {
          if {$pin ne ""} {
            dict set macros $macro pins $pin [lindex $words 1]
          }
        }
        END {
          if {[lindex $words 1] eq $pin && $pin ne ""} {
            set pin ""
          } elseif {[lindex $words 1] eq $macro && $macro ne ""} {
            set macro ""
          }
        }
      }
    }
    close $file
  }
  return $macros
}

# Statements of one DEF section, without the section's own header and END line
proc def_section {text name} {
  set start [string first "\n$name " $text]
  if {$start < 0} {
    return {}
  }
  set start [string first ";" $text $start]
  set end [string first "\nEND $name" $text $start]
  lmap statement [split [string range $text [expr {$start + 1}] $end] ";"] {
    set statement [string trim $statement]
    if {[string index $statement 0] ne "-"} continue
    set statement
  }
}

# A DEF as a dict:
#   units      database units per micron
#   components name -> {master status x y orient}
#   pins       port -> direction
#   nets       net -> list of {instance pin}, with PIN as the instance of a port
proc read_def {path {with_nets 1}} {
  set file [open $path]
  set text [read $file]
  close $file
  set def [dict create units 1000 components {} pins {} nets {}]
  if {[regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    dict set def units $units
  }
  foreach statement [def_section $text COMPONENTS] {
    set words [regexp -all -inline {\S+} $statement]
    set status ""
    set x 0
    set y 0
    set orient N
    regexp {\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> status x y orient
    dict set def components [lindex $words 1] [list [lindex $words 2] $status $x $y $orient]
  }
  foreach statement [def_section $text PINS] {
    set words [regexp -all -inline {\S+} $statement]
    set direction ""
    regexp {\+\s*DIRECTION\s+(\S+)} $statement -> direction
    dict set def pins [lindex $words 1] $direction
  }
  if {$with_nets} {
    foreach statement [def_section $text NETS] {
      set plus [string first "+" $statement]
      set head [expr {$plus < 0 ? $statement : [string range $statement 0 [expr {$plus - 1}]]}]
      set name [lindex [regexp -all -inline {\S+} $head] 1]
      set terms {}
      foreach {-> instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
        lappend terms [list $instance $pin]
      }
      dict set def nets $name $terms
    }
  }
  return $def
}

# Flavor of an ASAP7 standard cell from its name, or "" for anything else
proc cell_flavor {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    return [dict get {SL SLVT L LVT R RVT} $flavor]
  }
  return ""
}

# Cells that only fill, tap or decouple, by LEF class or, without a LEF, by name
proc physical_only {master macros} {
  if {[dict exists $macros $master]} {
    return [regexp {^CORE (SPACER|WELLTAP)} [dict get $macros $master class]]
  }
  regexp {^(TAPCELL|FILLER|DECAP)} $master
}
