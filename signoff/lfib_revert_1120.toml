include = ["signoff/lfib_revert_1120.limits.toml", "signoff/feed_points.toml", "signoff/final_layout.toml"]
# The design description with this grade's clocks, written by make revert-signoff-1120
design = "$build/revert/design_1120.json"

# MODES
# The same layout at the 1.12 GHz grade, clk at 893 ps, which the functional constraints take from
# LFIB_GRADE.
[[mode]]
name = "func"
sdc = ["$build/revert/src/constraints/func.sdc"]
vars = { LFIB_GRADE = "1120" }

[[mode]]
name = "shift"
sdc = ["$build/revert/src/constraints/shift.sdc"]

# PORT BUDGETS THE SPECIFICATION LEAVES OPEN
# Scan ports carry no data in function, but the chains reach registers on clk. They get the event
# ports' budget, the specification's share of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 49.85]
output_pct = [0.0, 49.85]

# EXTRA BENCH
# The error counters across their six-bit carries and into saturation, which the bench's runs do not
# reach.
[[extra_bench]]
top = "lfib_count_tb"
files = ["$build/revert/src/tb/lfib_model_pkg.sv", "tests/error_count/lfib_count_tb.sv"]
plusargs = ["+test=carry", "+test=saturate"]
