include = "signoff/lfib.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lfib.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"
