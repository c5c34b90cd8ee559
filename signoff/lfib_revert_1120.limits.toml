# Speed grade 1.12 GHz: the core clock at 893 ps and AXI4-Lite at 560 MHz, divided from it.
# The port budgets are the specification's at the same share of each clock's period, and the
# macro power is the specification's scaled with the clock. Everything else is as at 1.06 GHz.
kind = "block"
kit = "asap7"
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Static IR drop at SS with the specified macro power at 1.12 GHz (7 and 10 mW at 1.06 GHz)
[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 7.4
macro_mw.fakeram_256x128 = 10.6
# Power and IR drop over the workload's traffic window, both lanes full and a walk running
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.786
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
# Lanes 380, events and results 470, header vector 510 of 943 ps; AXI4-Lite 940 of 1,886 ps
[[timing.port]]
name = "req*"
modes = ["func"]
input_pct = [0.0, 40.30]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_pct = [0.0, 49.85]
output_pct = [0.0, 49.85]

[[timing.port]]
name = "hv_*"
modes = ["func"]
input_pct = [0.0, 54.09]
output_pct = [0.0, 54.09]

[[timing.port]]
name = "rsp*"
modes = ["func"]
output_pct = [0.0, 49.85]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0.0, 49.85]
output_pct = [0.0, 49.85]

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

[[goal]]
figure = "bench_revert_walk_cycles_per_group"
max = 6.0

# OUTLINE
# Frozen with the RTL at a die of 261.036 x 184.140 um, and never grown
[[goal]]
figure = "die_area_um2"
max = 48068

# Power over the traffic window, 90% of release 1.2's 163.0 mW
[[goal]]
figure = "power_mw"
max = 146.7
