kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Static IR drop at SS with the specified macro power
[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 7.0
macro_mw.fakeram_256x128 = 10.0
# Power and IR drop over the workload's traffic window, both lanes full and a walk running
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "hv_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "rsp*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# PERFORMANCE
[[goal]]
figure = "bench_max_latency_cycles"
max = 9

[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_walk_cycles_per_group"
max = 6.0

[[goal]]
figure = "bench_max_walk_read_gap_cycles"
max = 4

# OUTLINE
# Frozen with the RTL at a die of 261.036 x 184.140 um, and never grown
[[goal]]
figure = "die_area_um2"
max = 48068

# Power over the traffic window, 90% of release 1.2's 152.0 mW
[[goal]]
figure = "power_mw"
max = 136.8
