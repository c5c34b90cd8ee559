[files]
synth = "build/synth/lfib.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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

# In shift every port gets 2 ns of the 10 ns cycle outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the flops of one clock to those of the other"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["req0_shim[0]", "req0_shim[1]", "req0_shim[2]", "req0_shim[3]", "req0_shim[4]", "req0_shim[5]",
         "req0_shim[6]", "req0_shim[7]", "req0_shim[8]", "req0_shim[9]", "req0_shim[10]", "req0_shim[11]",
         "req1_shim[0]", "req1_shim[1]", "req1_shim[2]", "req1_shim[3]", "req1_shim[4]", "req1_shim[5]",
         "req1_shim[6]", "req1_shim[7]", "req1_shim[8]", "req1_shim[9]", "req1_shim[10]", "req1_shim[11]"]
reason = "the lookup reads only the label, shim[31:12], and the specification leaves the other shim fields unread"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the specification ignores the protection attributes and address bits 1:0 of the 32-bit registers"

# HAND-OFF VIEWS
# The committed views must equal the ones that make views writes from this layout.
[[rebuilt]]
committed = "views/base/lfib.lef"
built = "build/views/lfib.lef"

[[rebuilt]]
committed = "views/base/lfib_*.lib"
built = "build/views/lfib_*.lib"

[[rebuilt]]
committed = "views/base/lfib_*.sdc"
built = "build/views/lfib_*.sdc"

[[rebuilt]]
committed = "views/base/lfib_pins.txt"
built = "build/views/lfib_pins.txt"

[[rebuilt]]
committed = "views/base/lfib_scan_chains.txt"
built = "build/views/lfib_scan_chains.txt"
