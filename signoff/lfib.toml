include = ["signoff/lfib.limits.toml", "signoff/feed_points.toml"]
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

# PORT BUDGETS THE SPECIFICATION LEAVES OPEN
# Both resets come from the chip's reset synchronizers and reach most registers through a tree.
[[timing.port]]
name = "*rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

# Scan ports carry no data in function, but the chains reach registers on clk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# In shift every port gets 2 ns of the 10 ns cycle outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
