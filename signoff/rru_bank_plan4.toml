# Hash bank of release 1.10: the slot request mend on release 1.8's tree (release 1.1's RTL with the
# requirements' memory plan), laid out again in release 1.4's outline and with its pins, under
# release 1.3's limits
include = "signoff/rru_bank_compact.limits.toml"
design = "designs/rru_bank_plan4.json"

# The frozen start is release 1.4's routed DEF of the bank as make rebuilds it; -D start=FILE names
# another copy of the same release
[vars]
start = "build/flow/rru_bank/results/asap7/rru_bank/spare/6_final.def"

[files]
synth = "build/plan4/synth/rru_bank/synth.v"
def = "build/views/rru_bank_plan4/rru_bank.def"
gds = "build/views/rru_bank_plan4/rru_bank.gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top of release 1.8 is kept around the bank, so it keeps release 1.4's ports, each pin's shape, edge and order, and its die and core; its cells and macros are placed and routed again with the mended slot requests"


[[goal]]
figure = "bench_hot_updates_per_cycle"
min = 0.9

[[goal]]
figure = "bench_hot_lookups_per_cycle"
min = 0.75

[[mode]]
name = "func"
sdc = ["constraints/rru_bank_compact.budgets.sdc", "constraints/rru_bank_compact.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_bank_compact.budgets.sdc", "constraints/rru_bank_compact.sdc"]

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
