# Spine logic and the eight hash banks, with the bank of release 1.1's ECO
# The top's own layout is release 1.0's. Only the bank's views and the merged GDS are new.
include = "signoff/rru_top_eco1.limits.toml"
design = "designs/rru_top_eco1.json"
patience = 3

[files]
synth = "build/synth/rru_top/synth.v"
def = "build/flow/rru_top/results/asap7/rru_top/eco1/6_final.def"
gds = "build/eco/top/rru_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_top.shift.sdc"]

# The hardened bank after the ECO, from the views of its ECO run
[[macro]]
name = "rru_bank"
lef = "build/views/rru_bank_eco1/rru_bank.lef"
gds = "build/views/rru_bank_eco1/rru_bank.gds"
lib = { slow = "build/views/rru_bank_eco1/rru_bank_SS.lib", typical = "build/views/rru_bank_eco1/rru_bank_TT.lib", fast = "build/views/rru_bank_eco1/rru_bank_FF.lib" }
report = "build/signoff/rru_bank_eco1/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["bad_op", "u_seed_sync.acknowledge", "u_seed_sync.request"]
reason = "the sticky bad_op level and the seed handshake's request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_seed_sync.held"]
reason = "the held seed is copied on the core side only once the request has crossed, and stays still until the acknowledge has come back"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset port, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset port, asserted asynchronously and released through its reset synchronizer"

# The interface leaves these bits of the update word unused.
[[allow]]
what = "unread_input"
names = ["upd_data[75]", "upd_data[76]", "upd_data[77]"]
reason = "bits 77 to 75 of the update word are unused and ignored (Kilwinning-RRU interface, Updates)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The top's database is release 1.0's as make rebuilds it. Sign-off refuses a start that equals
# the final layout, which the top's unchanged DEF does, so the start is the release's final
# netlist, and the check holds the layout's ports, netlist, logic and clock tree to it.
[frozen]
start = "build/flow/rru_top/results/asap7/rru_top/base/6_final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "the ECO changes only the bank, whose views the top reads; the top's own cells, connections and clock tree stay as released"

# Goals of the ECO
[[goal]]
figure = "bench_hot_updates_per_cycle"
min = 0.9

[[goal]]
figure = "bench_hot_lookups_per_cycle"
min = 0.75
