# Scan flop swap: every DFFHQNx<n> becomes the SDFHx<n> of its Vt, with SE on the scan enable
#
# Both store the complement of their data on QN, so D, CLK and QN move over unchanged. SI stays
# open until the chains are stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![regexp {^DFFASRHQN} $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# The reset synchronizers (DFFASRHQN) stay plain and off the chains. Any other plain flop or
# latch would be missing from the chains, so it stops the flow.
if {[llength $plain]} {
  error "scan_swap: no scan twin for [llength $plain] registers, such as [lrange $plain 0 4]"
}
puts "Scan swap: $swapped flops"
