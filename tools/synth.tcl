set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
foreach lib $env(SYNTH_LIBERTY) {
    read_liberty $lib
}

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef $platform/lef/fakeram_256x128.lef

# CELL CHOICE
# The flow swaps DFFHQN for its scan twin SDFH after the floorplan, so synthesis must not pick a
# flip-flop without a twin, nor a scan cell of its own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# DESIGN
read_rtl -top lfib -parameter NUM_GROUPS=$env(NUM_GROUPS) {*}$env(RTL_FILES)

# Registers keep their names and polarity, so that equivalence and the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n axi_rst_n}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# An instantiated clock gate whose enable is constant would otherwise be removed.
foreach cell [get_cells -hierarchical -filter "defined(liberty_cell)"] {
    if {[string match */ICG* [get_full_name [get_property $cell liberty_cell]]]} {
        set_dont_touch $cell
    }
}

# BUILD
synthesize -stages $out/stages
write_netlist $out/lfib.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# SUMMARY
set cells 0
set logic 0
set macros 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set name [get_property $cell ref_name]
    incr cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {![get_property $cell is_buffer] && ![string match TIE* $name]} {
        incr logic
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}

set flops 0
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        incr flops
    }
}
set latches [llength [all_registers -cells -level_sensitive]]

set summary [open $out/summary.txt w]
puts $summary [format "num_groups          %s" $env(NUM_GROUPS)]
puts $summary [format "cells               %d" $cells]
puts $summary [format "cells_logic         %d" $logic]
puts $summary [format "flip_flops          %d" $flops]
puts $summary [format "latches             %d" $latches]
puts $summary [format "macros              %d" $macros]
puts $summary [format "cell_area_um2       %.1f" $cell_area]
puts $summary [format "macro_area_um2      %.1f" $macro_area]
puts $summary [format "slvt_pct            %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "setup_slack_ideal   %.1f" [worst_slack -max]]
close $summary
