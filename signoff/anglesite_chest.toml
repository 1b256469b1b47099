include = "signoff/anglesite_chest.limits.toml"
design = "design.json"

[files]
synth = "build/synth/anglesite_chest.v"
def = "build/flow/final/anglesite_chest.def"
gds = "build/flow/final/anglesite_chest.gds"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# the kit ships an empty stub for this macro
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
