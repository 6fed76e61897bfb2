# A bank with extra delay on the clock of its port registers, for the insertion check
#
# The registers of FAULT_CLOCK listed in FAULT_REGISTERS (a table written by the insertion check)
# are moved off their clock nets onto a hold buffer that each net drives.
# The router reads FAULT_IN and writes the bad database to FAULT_OUT.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

set names {}
set table [open $::env(FAULT_REGISTERS)]
foreach line [split [string trim [read $table]] "\n"] {
  lassign [split $line \t] kind clock name
  if {$kind eq "register" && $clock eq $::env(FAULT_CLOCK)} {
    dict set names $name 1
  }
}
close $table
if {![dict size $names]} {
  error "insertion_fault: no register of $::env(FAULT_CLOCK) in $::env(FAULT_REGISTERS)"
}

# Clock pins by the net that feeds them
set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $names [string map {"\\" ""} [$inst getName]]]} continue
  set pin [$inst findITerm CLK]
  dict lappend leaves [$pin getNet] $pin
}

set added 0
dict for {net pins} $leaves {
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  set cell [odb::dbInst_create $block $master clock_delay_$added]
  set output [odb::dbNet_create $block clock_delay_$added]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  incr added
}
puts "Fault: [dict size $names] clock pins of $::env(FAULT_CLOCK) moved behind $added hold buffers, one on each leaf net"
write_db $::env(FAULT_OUT)
