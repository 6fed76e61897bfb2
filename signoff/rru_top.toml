# Spine logic and the eight hash banks
include = "signoff/rru_top.limits.toml"
design = "designs/rru_top.json"
patience = 3

[files]
synth = "build/synth/rru_top/synth.v"
def = "build/flow/rru_top/results/asap7/rru_top/base/3_place.def"
gds = "build/flow/rru_top/results/asap7/rru_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_top.shift.sdc"]

# The hardened bank, from its own flow's views
[[macro]]
name = "rru_bank"
lef = "build/views/rru_bank/rru_bank.lef"
gds = "build/views/rru_bank/rru_bank.gds"
lib = { slow = "build/views/rru_bank/rru_bank_SS.lib", typical = "build/views/rru_bank/rru_bank_TT.lib", fast = "build/views/rru_bank/rru_bank_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
