# Bad FF Liberty views of the bank for the view checks, made from its built views
#
#   tclsh view_fault.tcl truncate VIEWS OUT   the FF view cut off after half its lines
#   tclsh view_fault.tcl corner VIEWS OUT     the SS view under the FF view's library name, as a
#                                             session with both corners loaded would write it

lassign $argv mode views out_path

switch -- $mode {
  truncate {
    set file [open $views/rru_bank_FF.lib]
    set lines [split [read $file] \n]
    close $file
    set text [join [lrange $lines 0 [expr {[llength $lines] / 2}]] \n]
  }
  corner {
    set file [open $views/rru_bank_SS.lib]
    set text [read $file]
    close $file
    if {![regsub {library \(rru_bank_SS\)} $text {library (rru_bank_FF)} text]} {
      puts "rru_bank_SS.lib has no library rru_bank_SS"
      exit 1
    }
  }
  default {
    puts "unknown fault $mode"
    exit 1
  }
}
set file [open $out_path w]
puts -nonewline $file $text
close $file
