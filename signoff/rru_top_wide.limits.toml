# Kilwinning-RRU top, wide-bucket derivative: spine logic and eight hash banks in the compact
# derivative's die; limits from the block implementation specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: 15,000 cells; the bound is twice that estimate
cells = 30000

[limits]
# 3% static drop per rail, shared between the levels as in the compact derivative: 2.0% top, 1.0% bank
ir_drop_pct = 2.0

[routing]
# The top routes M1 to M7; M8 and M9 carry power
top_layer = "M7"
top_supply_layer = "M9"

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

# Lookup interface, west edge
[[timing.port]]
name = ["lkup_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# Update, read-complete and release request interfaces, east edge
# The staging manager sits across the die; its ready outputs take the release grant's budget
[[timing.port]]
name = ["upd_*", "rdc_*", "rls_req_*"]
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.47]

# Release grant, east edge
[[timing.port]]
name = ["rls_gnt_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# Configuration ring, south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every other port in functional mode, scan ports included
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift, at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: one lookup accepted every cycle at 850 MHz
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

# Lookup latency without contention
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 13

# Sustained workload: one update accepted every cycle beside the lookups
[[goal]]
figure = "bench_updates_per_cycle"
min = 1.0

# Die of the compact derivative, kept (416.50 x 214.38 um)
[[goal]]
figure = "die_area_um2"
max = 90300
