# Kilwinning-RRU hash bank, wide-bucket derivative: one 256x256 bucket SRAM a bank, in the compact
# derivative's outline; limits from the block implementation specification
kind = "block"
kit = "asap7"

# Planned size: 24,000 cells per bank; the bound is twice that estimate
cells = 48000

[limits]
# 3% static drop per rail, shared between the levels as in the compact derivative: 1.0% bank, 2.0% top
ir_drop_pct = 1.0

[routing]
# Banks route on M1 to M5 and leave M6 and M7 to the top; M8 and M9 carry the top's power
top_layer = "M5"
top_supply_layer = "M5"

[power]
# SRAM power for static IR drop; the wide bucket SRAM moves the 256 bits that two 4.0 mW halves moved
macro_mw.fakeram7_256x256 = 8.0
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

# Outline of the compact derivative, kept (96.12 x 96.12 um)
[[goal]]
figure = "die_area_um2"
max = 9350
