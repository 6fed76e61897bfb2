# Copy of a SPEF with the resistors of one net scaled, a bad input for the tap report
# Arguments: input SPEF, net name, factor, output SPEF

lassign $argv input_path net_name factor output_path
set input [open $input_path]
set output [open $output_path w]

# The net's index in the name map, then its resistor section
set index ""
set inside 0
set section ""
set scaled 0
while {[gets $input line] >= 0} {
  if {$index eq "" && [regexp {^(\*\d+)\s+(\S+)$} $line -> number name] && $name eq $net_name} {
    set index $number
  }
  if {[string match {\*D_NET *} $line]} {
    set inside [expr {[lindex $line 1] eq $index}]
  } elseif {[string match {\*END*} $line]} {
    set inside 0
    set section ""
  } elseif {$inside && [string match {\*RES*} $line]} {
    set section resistors
  } elseif {$inside && [string match {\**} $line]} {
    set section ""
  } elseif {$section eq "resistors" && [llength $line] == 4} {
    lset line 3 [expr {[lindex $line 3] * $factor}]
    incr scaled
  }
  puts $output $line
}
close $input
close $output
if {!$scaled} {
  puts stderr "slow_branch: no resistor of $net_name in $input_path"
  exit 1
}
puts "slow_branch: $scaled resistors of $net_name scaled by $factor"
