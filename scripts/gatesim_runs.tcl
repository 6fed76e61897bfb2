# Testbench runs of the design file on gate-level netlists, one simulator call per run
#
#   GATESIM_COMMAND=... tclsh gatesim_runs.tcl FOLDER DESIGN_JSON [RUN...]
#
# GATESIM_COMMAND compiles and runs the bench from FOLDER/netlist.f and FOLDER/bench.f, from the
# project's root. Runs are named as sign-off names them (test=random,seed=7).

package require json

lassign $argv out_dir design_path
set wanted [lrange $argv 2 end]
set out_dir [file normalize $out_dir]
set timeout_s [expr {[info exists ::env(GATESIM_TIMEOUT_S)] ? $::env(GATESIM_TIMEOUT_S) : 600}]
if {![info exists ::env(GATESIM_COMMAND)] || [string trim $::env(GATESIM_COMMAND)] eq ""} {
  puts "MISS  setup: no simulator command"
  exit 1
}

# Bench files, runs and the core clock's period
set file [open $design_path]
set design [json::json2dict [read $file]]
close $file
set bench [dict get $design bench]
set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]

file mkdir $out_dir
set file [open $out_dir/bench.f w]
foreach path [dict get $bench files] {
  puts $file [file normalize $path]
}
close $file

set runs {}
foreach plusargs [dict get $bench plusargs] {
  set name [join [lmap word $plusargs { string range $word 1 end }] ,]
  if {![llength $wanted] || $name in $wanted} {
    dict set runs $name $plusargs
  }
}
foreach name $wanted {
  if {![dict exists $runs $name]} {
    puts "MISS  $name: not a run of [dict get $bench top]"
    exit 1
  }
}

# Runs
# A run passes when the simulator exits 0 and the last bench line is BENCH PASS. A time-out, a
# crash or a log without a verdict is a miss.
set passed 0
set failed 0
dict for {name plusargs} $runs {
  set log $out_dir/$name.log
  set command "timeout $timeout_s $::env(GATESIM_COMMAND) $plusargs +period_ns=$period_ns"
  set file [open $log.cmd w]
  puts $file $command
  close $file

  set start [clock milliseconds]
  set status 0
  if {[catch {exec sh -c "$command > [list $log] 2>&1"} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : $message}]
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  set verdicts {}
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {^BENCH (PASS|FAIL)} $line]} {
      lappend verdicts $line
    }
  }
  close $file

  if {$status eq "0" && [lindex $verdicts end] eq "BENCH PASS" && ![llength [lsearch -all $verdicts {BENCH FAIL*}]]} {
    puts [format "ok    %-22s BENCH PASS in %.1f s" $name $seconds]
    incr passed
  } else {
    set why [expr {[llength $verdicts] ? [lindex $verdicts end] : "no verdict"}]
    puts [format "MISS  %-22s %s (exit %s after %.1f s, %s)" $name $why $status $seconds $log]
    incr failed
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed || !$passed}]
