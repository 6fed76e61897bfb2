# Kilwinning-RRU hash bank, hardened partition: limits from the block implementation specification,
# for the compact derivative of release 1.1 (release 1.3). Equal to signoff/rru_bank.limits.toml but
# for the bank's share of the static drop (1.0%) and the outline goal, tightened to 9,350 um2
# (make check-compact-limits)
kind = "block"
kit = "asap7"

# Planned size: 24,000 cells per bank; the bound is twice that estimate
cells = 48000

[limits]
# 3% static drop per rail, shared between the levels for the derivative: 1.0% bank, 2.0% top
ir_drop_pct = 1.0

[routing]
# Banks route on M1 to M5 and leave M6 and M7 to the top; M8 and M9 carry the top's power
top_layer = "M5"
top_supply_layer = "M5"

[power]
# SRAM power for static IR drop
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5

# Core clock 850 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Configuration ring clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline of the derivative: the scan netlist at 70% utilization at global placement (first
# floorplan 96.12 x 96.12 um)
[[goal]]
figure = "die_area_um2"
max = 9350
