# Spine logic and the eight hash banks, release 1.9: release 1.7's routed top as it stands around
# release 1.9's bank, under the wide-bucket derivative's limits
include = "signoff/rru_top_wide.limits.toml"
design = "designs/rru_top_eco4.json"
patience = 3

# The frozen start is release 1.6's routed DEF of the top as make rebuilds it; -D start=FILE names
# another copy of the same release
[vars]
start = "build/flow/rru_top/results/asap7/rru_top/eco2/6_final.def"

[files]
synth = "build/eco3/synth/rru_top/synth.v"
def = "build/flow/rru_top/results/asap7/rru_top/eco4/6_final.def"
gds = "build/flow/rru_top/results/asap7/rru_top/eco4/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_top.shift.sdc"]

# Release 1.9's hardened bank, from the views of its run, judged at its level by rru_bank_eco4
[[macro]]
name = "rru_bank"
lef = "build/views/rru_bank_eco4/rru_bank.lef"
gds = "build/views/rru_bank_eco4/rru_bank.gds"
lib = { slow = "build/views/rru_bank_eco4/rru_bank_SS.lib", typical = "build/views/rru_bank_eco4/rru_bank_TT.lib", fast = "build/views/rru_bank_eco4/rru_bank_FF.lib" }
report = "build/signoff/rru_bank_eco4/report.json"

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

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

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.7's top is kept as it stands; its port registers' reset mend is a metal-only change (Kilwinning-RRU specification, Spare cells, Metal-only changes): every cell of release 1.6's top stays in its place with its master and name, the clock tree is untouched, and only the wires of the moved gate inputs, the spares they take and the nets around them change"

# Hot-bank goals of release 1.1, kept by releases 1.3 to 1.9
[[goal]]
figure = "bench_hot_updates_per_cycle"
min = 0.9

[[goal]]
figure = "bench_hot_lookups_per_cycle"
min = 0.75
