# Spine logic and the eight hash banks, 1 GHz grade of release 1.1, laid out again at 1.000 ns
include = "signoff/rru_top_1ghz.limits.toml"
design = "designs/rru_top_1ghz.json"
patience = 3

[vars]
start = "build/flow/rru_top/results/asap7/rru_top/base/6_final.def"

[files]
synth = "build/grade/synth/rru_top/synth.v"
def = "build/flow/rru_top/results/asap7/rru_top/1ghz/6_final.def"
gds = "build/flow/rru_top/results/asap7/rru_top/1ghz/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rru_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_top_1ghz.shift.sdc"]

# The grade's hardened bank, from the views of its own run
[[macro]]
name = "rru_bank"
lef = "build/views/rru_bank_1ghz/rru_bank.lef"
gds = "build/views/rru_bank_1ghz/rru_bank.gds"
lib = { slow = "build/views/rru_bank_1ghz/rru_bank_SS.lib", typical = "build/views/rru_bank_1ghz/rru_bank_TT.lib", fast = "build/views/rru_bank_1ghz/rru_bank_FF.lib" }
report = "build/signoff/rru_bank_1ghz/report.json"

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

# The frozen start is release 1.0's routed DEF of the top as make rebuilds it; -D start=FILE
# names another copy of the same release
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade must drop into the same chip floorplan as the release, so the top keeps its die, its pins and their order; the spine's cells, grid and clock tree are laid out again"

# Hot-bank goals of release 1.1, kept by the grade
[[goal]]
figure = "bench_hot_updates_per_cycle"
min = 0.9

[[goal]]
figure = "bench_hot_lookups_per_cycle"
min = 0.75
