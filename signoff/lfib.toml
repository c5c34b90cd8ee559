include = ["signoff/lfib.limits.toml", "signoff/feed_points.toml", "signoff/base_layout.toml"]
design = "design.json"

# MODES
# The functional constraints default to the 1.06 GHz grade, clk at 943 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS THE SPECIFICATION LEAVES OPEN
# Scan ports carry no data in function, but the chains reach registers on clk. They get the event
# ports' budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# EXTRA BENCH
# The error counters across their six-bit carries and into saturation, which the bench's runs do not
# reach.
[[extra_bench]]
top = "lfib_count_tb"
files = ["tb/lfib_model_pkg.sv", "tests/error_count/lfib_count_tb.sv"]
plusargs = ["+test=carry", "+test=saturate"]
