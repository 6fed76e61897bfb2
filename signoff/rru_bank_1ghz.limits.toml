# Kilwinning-RRU hash bank, hardened partition: limits from the block implementation specification,
# with the 1 GHz grade's core period, SRAM powers and share of the static drop
kind = "block"
kit = "asap7"

# Planned size: 24,000 cells per bank; the bound is twice that estimate
cells = 48000

[limits]
# 3% static drop per rail, shared between the levels for the grade: 1.0% bank, 2.0% top
ir_drop_pct = 1.0

[routing]
# Banks route on M1 to M5 and leave M6 and M7 to the top; M8 and M9 carry the top's power
top_layer = "M5"
top_supply_layer = "M5"

[power]
# SRAM power for static IR drop at 1 GHz, the same accesses per cycle
macro_mw.fakeram_256x128 = 4.7
macro_mw.fakeregfile_128x64 = 2.35
macro_mw.fakeregfile_64x64 = 1.76

# Core clock 1 GHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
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

# Outline at RTL freeze: the scan netlist at 56% utilization (107.41 x 107.46 um)
[[goal]]
figure = "die_area_um2"
max = 11545
