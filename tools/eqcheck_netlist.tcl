# Netlist for eqcheck: the placed design without taps and without the scan outputs

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQ_NETLIST)
