# SPEED GRADES
# One layout is signed off at two grades, chosen by the Tcl variable LFIB_GRADE: 1060 (the default)
# runs clk at 943 ps, and 1120 runs it at 893 ps. At 1.06 GHz the port budgets are the
# specification's figures. At 1.12 GHz each is the specification's at the same share of the period,
# rounded up to 0.1 ps: lanes 40.30%, events and results 49.85% and the header vector 54.09% of the
# clk period, and AXI4-Lite 49.85% of the axi_clk period.
if {![info exists LFIB_GRADE]} {
    set LFIB_GRADE 1060
}
switch -- $LFIB_GRADE {
    1060 {
        lassign {943 380 470 510 940} clk_period lane_budget event_budget hv_budget axi_budget
    }
    1120 {
        lassign {893 359.9 445.2 483.1 890.4} clk_period lane_budget event_budget hv_budget axi_budget
    }
    default {
        error "no speed grade $LFIB_GRADE"
    }
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk is divided from clk outside the block and arrives on its own port, edge-aligned with every other clk edge.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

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
# Functional mode keeps scan shift off, as the chip ties scan_en low outside scan test.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# CLK INTERFACES
set outside [at_mean_arrival clk]

set lanes [get_ports {req0_* req1_*}]
set_input_delay {*}$outside -max $lane_budget $lanes
set_input_delay {*}$outside -min 0 $lanes

set results [get_ports {rsp0_* rsp1_*}]
set_output_delay {*}$outside -max $event_budget $results
set_output_delay {*}$outside -min 0 $results

set events [get_ports {evt_valid evt_port evt_up}]
set_input_delay {*}$outside -max $event_budget $events
set_input_delay {*}$outside -min 0 $events
set_output_delay {*}$outside -max $event_budget [get_ports evt_ready]
set_output_delay {*}$outside -min 0 [get_ports evt_ready]

set_input_delay {*}$outside -max $hv_budget [get_ports hv_in]
set_input_delay {*}$outside -min 0 [get_ports hv_in]
set_output_delay {*}$outside -max $hv_budget [get_ports hv_out]
set_output_delay {*}$outside -min 0 [get_ports hv_out]

# rst_n comes from the chip's reset synchronizer on clk and fans out to most of the block.
# It gets 300 ps outside at both grades, since the synchronizer's clock-to-output and the chip's wire
# to the block do not shrink with the period. That leaves about 600 ps for the reset buffer tree at
# 1.06 GHz and 565 ps at 1.12 GHz.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The scan ports carry nothing in this mode, but once the chains are stitched they reach flip-flops on clk.
# They get the event ports' budget so that no endpoint is left untimed.
set_input_delay {*}$outside -max $event_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $event_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# AXI_CLK INTERFACES
set axi_outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs

set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# axi_rst_n is also registered on clk in the core, and that register captures it one clk period after an axi_clk edge.
# It therefore gets the same 300 ps as rst_n at both grades, rather than the AXI ports' budget.
set_input_delay {*}$axi_outside -max 300 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]
