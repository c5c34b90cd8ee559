# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# The tester drives both clock ports with the same 100 MHz shift clock, so axi_clk stays one domain with clk.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may be 20 ps apart at the boundary, so paths between the domains add that skew to both margins.
set_clock_uncertainty -setup 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 48 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST MODE
# The tester holds scan_en high for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# PORT BUDGETS
# Every port gets 2 ns of the 10 ns shift cycle outside the block. Only the scan ports carry data here.
set outside [at_mean_arrival clk]

set inputs [get_ports -filter "direction == input" {req* evt_* hv_in rst_n scan_in}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports -filter "direction == output" {rsp* evt_* hv_out scan_out}]
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs

set axi_outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set_input_delay {*}$axi_outside -max 2000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs

set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -max 2000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
