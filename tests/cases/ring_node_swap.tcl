# Bad top netlist for the gate-level bench runs, made from a built netlist
#
#   tclsh ring_node_swap.tcl A B IN OUT    the D inputs of u_ring_node.ring_out[A] and [B] swap
#
# With bits 5 and 6, a header leaves the top's node with its served and write bits exchanged and
# every data byte with those two bits exchanged, so the first ring command comes back wrong.

lassign $argv bit_a bit_b in_path out_path

set file [open $in_path]
set text [read $file]
close $file

# Statement and D net of each flop
# Escaped names end in a blank, which the swap keeps.
set statements {}
set nets {}
foreach bit [list $bit_a $bit_b] {
  set pattern "\\S+\\s+\\\\u_ring_node\\.ring_out\\\[$bit\\\]\\S*\\s*\\(\[^;\]*;"
  set found [regexp -all -inline -- $pattern $text]
  if {[llength $found] != 1} {
    error "[llength $found] flops named u_ring_node.ring_out\[$bit\] in $in_path"
  }
  set statement [lindex $found 0]
  if {![regexp {\.D\(([^()]*)\)} $statement -> net]} {
    error "u_ring_node.ring_out\[$bit\] has no D pin in $in_path"
  }
  lappend statements $statement
  lappend nets $net
}

lassign $statements statement_a statement_b
lassign $nets net_a net_b
set new_a [regsub {\.D\([^()]*\)} $statement_a ".D($net_b)"]
set new_b [regsub {\.D\([^()]*\)} $statement_b ".D($net_a)"]

set file [open $out_path w]
puts -nonewline $file [string map [list $statement_a $new_a $statement_b $new_b] $text]
close $file
puts "u_ring_node.ring_out\[$bit_a\]: D from [string trim $net_a] to [string trim $net_b]"
puts "u_ring_node.ring_out\[$bit_b\]: D from [string trim $net_b] to [string trim $net_a]"
