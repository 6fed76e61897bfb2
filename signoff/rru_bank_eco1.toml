# Hash bank, first ECO of release 1.0: the patched RTL in the released layout
include = "signoff/rru_bank_eco1.limits.toml"
design = "designs/rru_bank_eco1.json"

# The frozen start is the release's routed DEF as make rebuilds it; -D start=FILE names another
# copy of the same release
[vars]
start = "build/flow/rru_bank/results/asap7/rru_bank/base/6_final.def"

[files]
synth = "build/eco/synth/rru_bank/synth.v"
def = "build/views/rru_bank_eco1/rru_bank.def"
gds = "build/views/rru_bank_eco1/rru_bank.gds"

# The ECO stage moves no cell of the release, and removes the gates that its new cones replace,
# as listed in the stage's report (eco.txt)
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_16813_", "_22017_", "_22018_", "_22024_", "_22025_", "_22026_", "_22027_", "_22028_",
  "_22030_", "_22031_", "_22032_", "_22033_", "_22034_", "_22035_", "_22036_", "_22037_",
  "_22038_", "_22039_", "_22121_", "_22122_", "_22123_", "_22124_", "_22125_", "_22126_",
  "_22127_", "_22128_", "_22129_", "_22130_", "_22131_", "_22132_", "_22133_", "_22134_",
  "_22135_", "_22136_", "_22137_", "_22138_", "_22139_", "_22140_", "_22141_", "_22142_",
  "_22143_", "_22144_", "_22163_", "_22164_", "_22166_", "_22167_", "_22671_", "_22672_",
  "_22673_",
]
reason = "the gates of the release's slot and occupancy cones that the patch replaced, removed once nothing read them; eco.txt of the stage lists them. The new cells, named after the flow variant, move no start cell, so the check takes no entry for them (it fails an entry that matches no change), and the patch adds no flop, so the clock tree keeps every sink"

[[goal]]
figure = "bench_hot_updates_per_cycle"
min = 0.9

[[goal]]
figure = "bench_hot_lookups_per_cycle"
min = 0.75

[[mode]]
name = "func"
sdc = ["constraints/rru_bank.budgets.sdc", "constraints/rru_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_bank.budgets.sdc", "constraints/rru_bank.sdc"]

# Project-written models: the platform ships none with the macros' pins
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Status words to the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.request", "u_status_sync.acknowledge"]
reason = "request and acknowledge of the status handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.held"]
reason = "the held status word is copied on the ring side only once the request has crossed, and stays still until the acknowledge has come back"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Bank port budgets
# Every bank port is registered inside the bank and at its other end, so each side gets 40% of
# the period (derived in the bank constraints). They are rebudgeted from flat timing.
[[timing.port]]
name = ["ring_*", "scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
