# Bad FF Liberty views of the bank for the view checks, made from its built views
#
#   tclsh view_fault.tcl truncate VIEWS OUT   the FF view cut off after half its lines
#   tclsh view_fault.tcl corner VIEWS OUT     the SS view under the FF view's library name, as a
#                                             session with both corners loaded would write it
#   tclsh view_fault.tcl supply VIEWS OUT     the bank's LEF with a VDD pin shape on M1 at the die
#                                             edge, as the flow leaves on the rails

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
  supply {
    set file [open $views/rru_bank.lef]
    set text [read $file]
    close $file
    set pin [string first "PIN VDD\n" $text]
    set port [string first "PORT\n" $text $pin]
    if {$pin < 0 || $port < 0} {
      puts "rru_bank.lef has no VDD pin"
      exit 1
    }
    set text [string range $text 0 [expr {$port + 4}]][join {
      "      LAYER M1 ;" "        RECT  0 0.252 0.04 0.27 ;" ""} \n][string range $text [expr {$port + 5}] end]
  }
  default {
    puts "unknown fault $mode"
    exit 1
  }
}
set file [open $out_path w]
puts -nonewline $file $text
close $file
