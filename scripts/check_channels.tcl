# Channels between neighbouring banks in the placed top
#
#   tclsh check_channels.tcl DEF LEF...
#
# The banks stand in two rows of four, and the channel between two neighbours in a row may be
# at most 10 um wide (Kilwinning-RRU specification, Die size). The spine between the rows is not
# a channel. A bank is any instance of rru_bank, whose outline comes from its LEF.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/layout.tcl

set channel_limit 10.0
set bank_master rru_bank
set def [read_def [lindex $argv 0] 0]
set macros [read_lef_macros [lrange $argv 1 end]]
set units [dict get $def units]
set misses 0

proc result {ok text} {
  puts "[format %-5s [expr {$ok ? "ok" : "MISS"}]] $text"
  if {!$ok} {
    incr ::misses
  }
}

if {![dict exists $macros $bank_master]} {
  puts "MISS  no LEF macro $bank_master"
  exit 1
}
set width [dict get $macros $bank_master width]
set height [dict get $macros $bank_master height]

# Bank outlines in um: {name x0 y0 x1 y1}
set banks {}
dict for {name component} [dict get $def components] {
  lassign $component master status x y orient
  if {$master ne $bank_master} continue
  if {$status eq ""} {
    result 0 "$name is not placed"
    continue
  }
  set turned [expr {$orient in {E W FE FW}}]
  set x0 [expr {double($x) / $units}]
  set y0 [expr {double($y) / $units}]
  lappend banks [list [string map {\\ ""} $name] $x0 $y0 \
    [expr {$x0 + ($turned ? $height : $width)}] [expr {$y0 + ($turned ? $width : $height)}]]
}

# Rows
# A bank joins the row whose vertical extent it overlaps by more than half its height.
set rows {}
foreach bank [lsort -real -index 2 $banks] {
  lassign $bank name x0 y0 x1 y1
  set placed 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index 0] other ox0 oy0 ox1 oy1
    if {min($y1, $oy1) - max($y0, $oy0) > ($y1 - $y0) / 2} {
      lset rows $index [concat [lindex $rows $index] [list $bank]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rows [list $bank]
  }
}
set shape [lmap row $rows { llength $row }]
result [expr {$shape eq {4 4}}] "[llength $banks] banks in rows of [join $shape { and }], south to north"

# Channels
set widest 0.0
foreach row $rows {
  set ordered [lsort -real -index 1 $row]
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    lassign [lindex $ordered $index-1] west_name - - west_x1
    lassign [lindex $ordered $index] east_name east_x0
    set gap [expr {$east_x0 - $west_x1}]
    set widest [expr {max($widest, $gap)}]
    result [expr {$gap >= 0 && $gap <= $channel_limit}] \
      [format "channel %s to %s: %.2f um (limit %.0f um)" $west_name $east_name $gap $channel_limit]
  }
}

if {$misses} {
  puts "Channel check: $misses misses"
  exit 1
}
puts [format "Channel check: every channel at most %.2f um" $widest]
