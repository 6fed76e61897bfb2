# The bank's constraints as read in one mode, written out to compare with the port budgets

foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design rru_bank

# Layout reads the constraints with no mode named
if {$::env(BUDGET_MODE) eq "layout"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $::env(BUDGET_MODE)
}
read_sdc $::env(BUDGET_SDC)
write_sdc $::env(BUDGET_WRITTEN)

# Ports, so that one without a delay shows too
set listing [open $::env(BUDGET_WRITTEN).ports w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $listing "[get_property $port direction] [get_name $port]"
}
close $listing
