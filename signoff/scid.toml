# Marmolada-SCID sign-off configuration
include = "signoff/scid.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/scid.v"
def = "build/flow/final/scid.def"
gds = "build/flow/final/scid.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own models: the kit ships none for the 7 nm path and staging memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after placement"
