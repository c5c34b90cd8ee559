# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_top lfib

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram7_2048x39.lef $platform_dir/lef/fakeram_256x128.lef]

# Setup corner only. Sequential cells are RVT, as in synthesis.
set lib_dir $platform_dir/lib/NLDM
set liberty_files [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
    lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        lappend liberty_files $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
lappend liberty_files $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram_256x128.lib

# Hold corner from clock tree synthesis on. The macros have one view, which serves both corners.
set liberty_files_fast [list $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
    lappend liberty_files_fast $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        lappend liberty_files_fast $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
    }
}
lappend liberty_files_fast $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram_256x128.lib

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# OUTLINE
# The rows are sized so that both the placed and the routed base sit within 2 points of 50%. The
# port buffers and the hv_in delay cells are placed with the logic, and the clock trees and hold
# repair add about 2 points after placement. A core of 256.7 x 179.8 um (1.43:1) has 10,664 um2 of
# rows, which the base fills to 47.4% as placed and 49.6% as routed, and the final revision to 51.6%
# and 53.8% (runs, area recovery for release 1.1).
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 2.16                    ;# 8 rows, 40 sites
set core_sites 4754                     ;# 256.716 um
set core_rows 666                       ;# 179.820 um

# MACROS
# West to east. Pins sit on the west edge in N, so FN turns them east. A pair's pins face each other
# across a channel, and the backs of neighbouring pairs abut.
set macro_columns {
    {label 0 0 FN}
    {label 0 1 N}
    {label 0 2 FN}
    {label 0 3 N}
    {group 0 * FN}
    {group 1 * N}
    {label 1 0 FN}
    {label 1 1 N}
    {label 1 2 FN}
    {label 1 3 N}
}
set macro_pattern(label) {u_label_l(\d)_b(\d)}
set macro_pattern(group) {u_group_l(\d)_b(\d)}

# Macro y must be a multiple of 2.16 um from the core edge, so that the pins sit on M4 tracks (0.048)
# and the macro edges on row boundaries (0.27).
set macro_south_band 8.64               ;# core edge to the macro row
set macro_halo 1.08                     ;# rows kept back from every macro edge
set label_channel 6.48                  ;# pin edge to pin edge of a label pair
set hv_column 4.86                      ;# header vector fence at each side
# Each hv_in port is buffered by two delay cells in series, about 53 ps at FF, because its flop
# captures a port with no minimum input delay. The derates on the port's reference clock and the
# flop's clock, the hold uncertainty and the repair margin ask for 45 to 55 ps there. An HB2 in place
# of the HB1 gave 62 ps for 15 um2 more.
set hv_in_delay_cells {HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}

# Each column's clock branch: a root under the clk pin, offset toward its column, a chain of buffers
# at the column's top, a driver at the column's middle, four trunk buffers and sixteen leaves of 64
# flops each. The chains are laid out with more stages than any tree needed so far, and the clock
# tree stage takes stages off until each column is no later against the mean register latency than
# its limit, on global routes. There, hv_in took a hold cell a bit with the west column 10 ps late
# and none at 1 ps, and hv_out took one a bit with the east column 21 ps late and none at 27. A stage
# moved a column by 4 to 26 ps there, as the long wires of the branch are routed anew each time.
# Sign-off reads the wire from the root to the west chain about 11 ps slower at FF than the router.
# A final revision layout with its west column at -9.3 ps missed hv_in hold at FF by 8.3 ps at
# sign-off, so the west limit is one stage below the -8 ps that had served before.
set hv_clock_root_cell BUFx12f_ASAP7_75t_L
set hv_clock_trunk_cell BUFx8_ASAP7_75t_L
set hv_clock_leaf_cell BUFx8_ASAP7_75t_L
set hv_clock_trunks 4
set hv_clock_leaves 16
set hv_clock_root_reach 20              ;# um either side of the clk pin
set hv_clock_root_offset 3              ;# um
set hv_clock_root_stages {west 10 east 13}
set hv_clock_offset_limit {west -24 east 46}  ;# ps, late at SS

# One inverter a bit between the stages, fixed in lanes of the given step from the channel's west
# edge.
set hv_repeater_channel {u_core.u_label_l0_b2.u_macro u_core.u_label_l0_b3.u_macro}
set hv_repeater_cell INVx4_ASAP7_75t_R
# The first stage drives the wire to its repeater, about 72 um. As an SDFHx1 it took a BUFx2 on about
# 600 bits in the repair on global routes, which read it at 220 to 360 ps of slew. The x2 flop costs a
# fifth of that buffer's area.
set hv_first_stage_cell SDFHx2_ASAP7_75t_R
set hv_repeater_offset 1.62             ;# um from the west macro to the first lane
set hv_repeater_lanes 4
set hv_repeater_step 0.81               ;# um

# Columns that turn their backs to each other stand at least the M4 spacing of wide metal apart,
# since the macros' obstructions are wide metal.
set macro_back_spacing 0.072            ;# um

# Stacked group banks stand one pin grid step apart. Abutted, the lowest pin of the upper bank lay
# 0.048 um above the wide M4 obstruction of the lower one, which the router's check flags.
set macro_stack_gap 2.16

# PINS
# The pins were frozen with the outline, and the floorplan places each where the committed pin list
# puts it, on its group's side and layer as planned below. The list was made from this plan: each
# group spread evenly over the span of the macros its span names, or over the whole core edge, in the
# order given, bits ascending west to east or south to north, on free tracks clear of the supply
# straps. The AXI group spans the group pair and the two label banks beside it, which cut the global
# router's overflow in the south band by about a third against the group pair alone. Both revisions
# keep every position.
set pin_plan views/base/lfib_pins.txt
set pin_spans {
    label_l0 {u_label_l0_}
    label_l1 {u_label_l1_}
    group {u_group_l}
    centre {u_label_l0_b3 u_group_l u_label_l1_b0}
}
set pin_layer(north) M5
set pin_layer(south) M5
set pin_layer(west) M4
set pin_layer(east) M4
set pin_groups {
    {north label_l0 {req0_valid req0_shim req0_ctx}}
    {north group {evt_valid evt_port evt_up clk rst_n evt_ready}}
    {north label_l1 {req1_valid req1_shim req1_ctx}}
    {south label_l0 {rsp0_valid rsp0_op rsp0_label rsp0_nhop rsp0_ctx}}
    {south centre {axi_clk axi_rst_n s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_awprot
                  s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready
                  s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr s_axi_arprot s_axi_rvalid
                  s_axi_rready s_axi_rdata s_axi_rresp scan_en scan_in scan_out}}
    {south label_l1 {rsp1_valid rsp1_op rsp1_label rsp1_nhop rsp1_ctx}}
    {west core {hv_in}}
    {east core {hv_out}}
}

# TAPS
# The kit allows 30 um from a tap along each well, and the stock 25 keeps a margin.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# The M5 straps feed the macros' M4 supply bars and the rails. With 126 mW (96 of it in the macros)
# fed over every M8 strap, the static drop was 4.3% at M5 4.32, M7 10.8 and M8 21.6 um pitch, and
# 1.9% at the pitches below, which leaves room for feed points at the chip's M9 straps only.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 1.50
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.80                      ;# M6 carries the header vector, so it stays sparse
set m6_offset 2.16
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 5.40
set m7_offset 3.24
set m8_width 1.60
set m8_spacing 1.00
set m8_pitch 10.80
set m8_offset 5.40
set via_cut_pitch 0.078                 ;# V6 and V7 need 0.045 between cuts

# SCAN
set scan_chains 8
set scan_map {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
              DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
              DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set lockup_cell DLLx1_ASAP7_75t_R
set clock_ports {clk axi_clk}

# PLACEMENT
set signal_layers M2-M7

# A target density of 0.70, where the platform gives 0.60, keeps the centre-channel logic close to the
# group banks. Over five placement draws it halved the global router's overflow at the group pin edges
# (median 663 to 158 tracks) and kept utilization after repair between 49.6 and 50.1%, where 0.60 let
# repair take it to 53.7% in one draw of five.
set place_density 0.70

# Port buffers. rst_n reaches evt_ready through one gate, so that the port drops at once in reset,
# and the two clock derates cost that path about 35 ps from placement to sign-off. Its two ports get
# SLVT buffers, which are about 20 ps faster each at SS.
set port_buffer BUFx4_ASAP7_75t_R
set port_buffer_loads 8
set fast_ports {rst_n evt_ready}
set fast_port_buffer BUFx4_ASAP7_75t_SL
# The hv_out ports get a delay cell. Each sits one flop and one inverter from its port, and its output
# hold otherwise needs an east column clock that is later than the clock skew limit allows.
set hv_out_port_buffer HB2xp67_ASAP7_75t_R
# The request data ports meet their first registers with nothing between, and took 100 to 340 hold
# cells from run to run. Their port buffer is a delay cell of the same area instead, which leaves
# more than 400 ps of setup.
set delay_ports {req0_shim req0_ctx req1_shim req1_ctx}
set delay_port_buffer HB4xp67_ASAP7_75t_R

# Share of each layer kept from the global router for detailed routing. M6 is the only horizontal
# layer over the macros and the header vector takes a quarter of it. At a flat 0.25 the group read
# data, which runs west over u_group_l0_b0 to the lane 0 C7 registers in the south band, overflowed
# by 243 tracks there. M6 carries long straight wires with no pin access over the macros, so it keeps
# 0.10, and M4 0.20 at the pin edges. That left 15 tracks on the same placement.
set route_adjustment {M2 0.25 M3 0.25 M4 0.20 M5 0.25 M6 0.10 M7 0.25}

# SCAN ENABLE TREE
# Leaf buffers drive up to 64 flip-flops, and each buffer above them up to 16 buffers.
set scan_enable_leaf_cell BUFx8_ASAP7_75t_R
set scan_enable_leaf_fanout 64
set scan_enable_upper_cell BUFx12f_ASAP7_75t_R
set scan_enable_upper_fanout 16

# SPARE CELLS
# Gate groups for a metal-only fix, spread in proportion to the placed logic outside the header vector
# columns and fixed on free sites after the scan enable tree. The kit has no mux, so a mux is made
# from the AO22 and one of the inverters. Every input is tied to the group's TIELO. The groups hold
# gates only, as the plan allows: a spare flip-flop would need a clock leaf, a place in its region's
# chain and a register that equivalence pairs with nothing, and none was tried.
set spare_cells {
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 3
    BUFx2_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
# A group takes 0.816 um2 of rows. The base takes about 1% of its cell area. The final revision had
# 24.7 um2 of rows left under 54% when routed, but the spares move the logic a little, and the repairs
# after placement then took between 7 um2 less and 13 um2 more than without them. At 12, 16, 20 and
# 24 groups the routed final revision filled 53.98, 53.82, 54.04 and 54.00% of its rows.
set spare_groups(base) 64               ;# 52.2 um2
set spare_groups(final) 16              ;# 13.1 um2

# REPAIR AFTER PLACEMENT
set max_wire_length 200                 ;# um
set slew_margin 10                      ;# percent of each limit
set cap_margin 10
set setup_margin 10                     ;# ps

# CLOCK TREE
# Clock wires are estimated on M5, where the trees run, instead of the platform's 51 ohm/um.
set clock_wire_layer M5
# LVT tree cells took the latest register from 396 to 350 ps and the skew from 49 to 32 ps at placement
# estimates. The derates scale with the latency, so port paths lost hold cells with it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Left to itself, the tree builder gave about 11 registers to a leaf buffer, 770 buffers in all in
# the final revision. Clusters of up to 28 within 60 um took that to 630, 0.25 points of the rows,
# with the skew at the estimate still 23 ps.
set clock_cluster_size 28
set clock_cluster_diameter 60                 ;# um
set macro_clock_buffer BUFx4_ASAP7_75t_R
# The macros' clock is taken one level or more up the register tree, until it leads the earliest
# register that feeds the macro by this much at SS. The 50 ps input hold of the macros comes from the
# tree, and routed clock wires took up to 15 ps off the lead that placement estimates showed.
set macro_clock_lead 65
# A fast buffer makes small steps, about 16 ps at SS each.
set clock_balance_buffer BUFx12f_ASAP7_75t_L
set clock_balance_tolerance 8           ;# ps, half a step
# The placement estimate prices the header vector branches' long wires as M5, above their routed
# delay, so it reads clk's mean 12 to 19 ps late against extraction, where axi_clk's agrees. The trees
# are balanced with clk that much later at the estimate.
set clock_balance_target 16             ;# ps, clk over axi_clk

# REPAIR AFTER THE TREE
set hold_margin 10                      ;# ps, for the gap between estimated and extracted wires
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
# Each threshold flavour has its own implant layer, and a gap must be filled with the kind of the
# cells beside it, so fill and decap of all three flavours are given.
set fill_cells {}
foreach tag {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}

# ECO
set eco_slew_margin 5                   ;# percent, on extracted wires
set eco_hold_margin 12                  ;# ps, header vector and AXI registers
set eco_hold_margin_core 5              ;# ps, every other end
# Cells on paths under this setup slack are sized up. Sign-off read the reset path into a lane's C8
# clock gate 3 ps worse than the router, at +17 ps, and about two endpoints sit under it.
set eco_setup_margin 30                 ;# ps
# A delay cell within the margin goes only where setup keeps 25 ps after it. The HB4 costs about
# 104 ps at SS, and with a reserve of 100 ps one such cell left a register 17 ps of setup.
# The reserve holds at the 1.12 GHz grade, whose period is 50 ps shorter. A path inside a clock loses
# all of that, and a port path part of it, so the ECO stage, which times the 1.06 GHz grade, asks for
# the reserve above 50 ps.
set eco_hold_setup_reserve 130          ;# ps of setup slack for a delay cell within the margin
set eco_grade_period_cut 50             ;# ps, 943 less 893
set through_gate_cell AND2x4_ASAP7_75t_SL
set reset_tree_cell BUFx6f_ASAP7_75t_SL

# SPEED GRADE
# Threshold swaps aim for this much setup slack at 1.12 GHz on the router's extraction.
set grade_setup_margin 12               ;# ps
set grade_reset_extra 10                ;# ps more for the paths from rst_n
# Sign-off's window for port registers is 44.65 ps at 1.12 GHz. The columns are held a little inside.
set grade_column_window 42              ;# ps

# CHECKS
# Utilization is standard-cell area with taps, no fill or decap, over the row area. The targets are
# the routed layout's, 2 points either way, and the final revision's 54% is also its ceiling. The
# clock trees, hold repair and the repairs on global routes add 1.7 to 2.4 points after placement, so
# a placed layout is held to the band 2 points lower.
set utilization_target(base) 0.50
set utilization_target(final) 0.54
set utilization_tolerance 0.02
set utilization_ceiling(base) 0.52
set utilization_ceiling(final) 0.54
set utilization_growth 0.02
