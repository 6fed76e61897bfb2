# Bank port budgets of the 1 GHz grade, set at 1.000 ns before the bank is laid out (derivation
# in the specification, The 1 GHz grade). make grade-port-budgets writes this file again from
# the grade's flat timing.
# Each entry is {-max -min} in ps. The outside delays count from the bank's mean clock arrival.

# func
dict set port_budgets func lookup {470 0}
dict set port_budgets func result {470 -25}
dict set port_budgets func update {500 0}
dict set port_budgets func credit {470 -15}
dict set port_budgets func reset {470 0}
dict set port_budgets func status {470 -50}
dict set port_budgets func chain_in {540 0}
dict set port_budgets func chain_out {470 -35}
dict set port_budgets func ring_in {4000 0}
dict set port_budgets func ring_out {4000 0}
dict set port_budgets func scan_enable {720 0}
dict set port_budgets func scan_in {720 0}
dict set port_budgets func scan_out {780 0}
dict set port_budgets func ring_scan_in {4000 0}
dict set port_budgets func ring_scan_out {4000 0}

# shift
dict set port_budgets shift lookup {4000 0}
dict set port_budgets shift result {4000 -25}
dict set port_budgets shift update {4000 0}
dict set port_budgets shift credit {4000 -15}
dict set port_budgets shift reset {4000 0}
dict set port_budgets shift status {4000 -50}
dict set port_budgets shift chain_in {4000 0}
dict set port_budgets shift chain_out {4000 -35}
dict set port_budgets shift ring_in {4000 0}
dict set port_budgets shift ring_out {4000 0}
dict set port_budgets shift scan_enable {5345 0}
dict set port_budgets shift scan_in {5345 0}
dict set port_budgets shift scan_out {5325 0}
dict set port_budgets shift ring_scan_in {5595 0}
dict set port_budgets shift ring_scan_out {5625 0}
