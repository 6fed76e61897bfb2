# Netlist and estimated parasitics of a top that is not routed yet, for the flat timing

foreach lef $::env(FLAT_TOP_LEFS) {
  read_lef $lef
}
read_db $::env(FLAT_TOP_DB)

# With the extraction rules set, the estimates follow what extraction of the routed top will
# give rather than the layer values alone. One file serves both corners, as the rules have
# one corner.
source $::env(FLAT_TOP_RC)
set_extraction_rules_file $::env(FLAT_RC_RULES)
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF_SS)
write_verilog -remove_cells {TAPCELL*} $::env(FLAT_TOP_NETLIST)
