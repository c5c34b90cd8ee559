include = ["signoff/lfib_revert.limits.toml", "signoff/feed_points.toml", "signoff/final_layout.toml"]
design = "$build/revert/design.json"

# MODES
# The functional constraints default to the 1.06 GHz grade, clk at 943 ps.
[[mode]]
name = "func"
sdc = ["$build/revert/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/revert/src/constraints/shift.sdc"]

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
files = ["$build/revert/src/tb/lfib_model_pkg.sv", "tests/error_count/lfib_count_tb.sv"]
plusargs = ["+test=carry", "+test=saturate"]

# Answers around rst_n: writes that commit just before it, and transfers taken at the edge that first
# samples it.
[[extra_bench]]
top = "lfib_reset_tb"
files = ["$build/revert/src/tb/lfib_model_pkg.sv", "tests/reset_answer/lfib_reset_tb.sv"]
plusargs = ["+test=label_sweep", "+test=group_sweep", "+test=answer_sweep", "+test=held_write_edge",
            "+test=held_response_edge"]

# The walker's round-robin order of down walks and reverts, and the edits that restart a revert.
[[extra_bench]]
top = "lfib_order_tb"
files = ["$build/revert/src/tb/lfib_model_pkg.sv", "tests/walk_order/lfib_order_tb.sv"]
plusargs = ["+test=flap_starve", "+test=rewalk_order", "+test=order_sweep", "+test=revert_unrelated",
            "+test=revert_edit", "+test=revert_new_primary", "+test=revert_list_head", "+test=revert_old_primary",
            "+test=revert_round_robin", "+test=revert_relink", "+test=revert_edits_relink", "+test=revert_edits_own"]

# Lookups while WIN_BASE and WIN_SIZE are written: each decided by the old window or the new one.
[[extra_bench]]
top = "lfib_window_tb"
files = ["$build/revert/src/tb/lfib_model_pkg.sv", "tests/window/lfib_window_tb.sv"]
plusargs = ["+test=base_down", "+test=base_up", "+test=size_change"]
