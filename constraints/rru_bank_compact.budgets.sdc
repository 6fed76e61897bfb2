# Bank port budgets of the compact derivative, in ps as {-max -min}. They start from release 1.1's
# (flat timing of release 1.0.1's assembly), with chain_in set before layout from what chain_out
# allows a neighbour. chain_out at 470 ps lets a bank spend 1176 - 35 - 470 = 671 ps from its clock
# to the pin, and the hop across the channel adds about 30 ps, so a neighbour may arrive 701 ps
# after the clock. chain_in takes 780 ps, more than that and the 50 ps margin that derived budgets
# carry, which still leaves 361 ps inside the bank, three times what release 1.0's bank used.
# make compact-port-budgets derives every group again from the derivative's flat timing, and each
# group takes the stricter of its value here and the one derived, so that one set covers every
# assembly seen (run compact-2). chain_in stays at 780 ps, above what the derivation gives,
# because it must hold for a neighbour that uses its whole chain_out budget.

# func
# lookup: largest outside delay 385.4 at u_bank_0 (SS), smallest 58.0 at u_bank_6 (FF)
dict set port_budgets func lookup {470 0}
# result: largest outside delay 353.6 at u_bank_4 (SS), smallest -8.8 at u_bank_6 (FF), run compact-2
dict set port_budgets func result {470 -35}
# update: largest outside delay 525.4 at u_bank_1 (SS), smallest 74.3 at u_bank_6 (FF), run compact-2
dict set port_budgets func update {580 0}
# credit: largest outside delay 155.2 at u_bank_3 (SS), smallest -17.8 at u_bank_7 (SS), run compact-2
dict set port_budgets func credit {470 -45}
# reset: largest outside delay 318.5 at u_bank_7 (SS), smallest 62.6 at u_bank_0 (FF)
dict set port_budgets func reset {470 0}
# status: largest outside delay 272.4 at u_bank_2 (SS), smallest -35.0 at u_bank_2 (SS), run compact-2
dict set port_budgets func status {470 -60}
# chain_in: largest outside delay 486.9 at u_bank_4 (SS), smallest 76.9 at u_bank_3 (FF)
dict set port_budgets func chain_in {780 0}
# chain_out: largest outside delay 324.4 at u_bank_0 (SS), smallest -36.3 at u_bank_7 (SS), run compact-2
dict set port_budgets func chain_out {470 -65}
# ring_in: largest outside delay 774.5 at u_bank_7 (SS), smallest 86.0 at u_bank_1 (FF)
dict set port_budgets func ring_in {4000 0}
# ring_out: largest outside delay 476.8 at u_bank_0 (SS), smallest 28.3 at u_bank_2 (FF)
dict set port_budgets func ring_out {4000 0}
# scan_in: largest outside delay 821.2 at u_bank_4 (SS), smallest 62.9 at u_bank_2 (FF)
dict set port_budgets func scan_in {875 0}
# scan_out: largest outside delay 845.9 at u_bank_3 (SS), smallest 62.4 at u_bank_2 (FF), run compact-2
dict set port_budgets func scan_out {900 0}
# ring_scan_in: largest outside delay 1072.0 at u_bank_7 (SS), smallest 50.7 at u_bank_2 (FF)
dict set port_budgets func ring_scan_in {4000 0}
# ring_scan_out: largest outside delay 1103.4 at u_bank_0 (SS), smallest 58.1 at u_bank_5 (FF)
dict set port_budgets func ring_scan_out {4000 0}

# shift
# lookup: largest outside delay 385.4 at u_bank_0 (SS), smallest 58.0 at u_bank_6 (FF)
dict set port_budgets shift lookup {4000 0}
# result: largest outside delay 353.6 at u_bank_4 (SS), smallest -8.8 at u_bank_6 (FF), run compact-2
dict set port_budgets shift result {4000 -35}
# update: largest outside delay 450.0 at u_bank_4 (SS), smallest 53.5 at u_bank_5 (FF)
dict set port_budgets shift update {4000 0}
# credit: largest outside delay 155.2 at u_bank_3 (SS), smallest -17.8 at u_bank_7 (SS), run compact-2
dict set port_budgets shift credit {4000 -45}
# reset: largest outside delay 318.5 at u_bank_7 (SS), smallest 62.6 at u_bank_0 (FF)
dict set port_budgets shift reset {4000 0}
# status: largest outside delay 272.4 at u_bank_2 (SS), smallest -35.0 at u_bank_2 (SS), run compact-2
dict set port_budgets shift status {4000 -60}
# chain_in: largest outside delay 486.9 at u_bank_4 (SS), smallest 76.9 at u_bank_3 (FF)
dict set port_budgets shift chain_in {4000 0}
# chain_out: largest outside delay 324.4 at u_bank_0 (SS), smallest -36.3 at u_bank_7 (SS), run compact-2
dict set port_budgets shift chain_out {4000 -65}
# ring_in: largest outside delay 774.5 at u_bank_7 (SS), smallest 86.0 at u_bank_1 (FF)
dict set port_budgets shift ring_in {4000 0}
# ring_out: largest outside delay 476.8 at u_bank_0 (SS), smallest 28.3 at u_bank_2 (FF)
dict set port_budgets shift ring_out {4000 0}
# scan_in: largest outside delay 5291.2 at u_bank_4 (SS), smallest 62.9 at u_bank_2 (FF)
dict set port_budgets shift scan_in {5345 0}
# scan_out: largest outside delay 5315.9 at u_bank_3 (SS), smallest 62.4 at u_bank_2 (FF), run compact-2
dict set port_budgets shift scan_out {5370 0}
# ring_scan_in: largest outside delay 5542.0 at u_bank_7 (SS), smallest 50.7 at u_bank_2 (FF)
dict set port_budgets shift ring_scan_in {5595 0}
# ring_scan_out: largest outside delay 5573.4 at u_bank_0 (SS), smallest 58.1 at u_bank_5 (FF)
dict set port_budgets shift ring_scan_out {5625 0}
