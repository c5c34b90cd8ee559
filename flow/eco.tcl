source [file join [file dirname [info script]] settings.tcl]
set pnr_dir $::env(PNR_DIR)

source [file join [file dirname [info script]] corners.tcl]
read_db $pnr_dir/4_route.odb

# CONSTRAINTS
prepare_routed_timing

# The router's timer times an output delay against the late clock arrival of its reference register
# for hold and the early one for setup, and gives no reconvergence credit against an input delay on the
# same register. Sign-off takes both from the data's own side, where they cancel. The rst_n to evt_ready
# through path therefore reads worse here by the gap between that register's late and early arrival
# (about 63 ps at SS). It is left out of this session's setup repair and its worst slack, not out of
# sign-off.
set_false_path -setup -from [get_ports rst_n] -to [get_ports evt_ready]

# RESET PATHS
# rst_n keeps its 300 ps outside the block at the 1.12 GHz grade, so its paths lose the whole 50 ps
# there, and the speed grade stage can only swap thresholds. Here they are timed with the input delay
# that gives them their 1.12 GHz slack, so that the sizing below reaches the cells of the reset tree.
set_input_delay {*}[at_mean_arrival clk] -max [expr {300 + $eco_grade_period_cut}] [get_ports rst_n]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
file delete -force $pnr_dir/5_eco_drc.rpt

# TIMING ON THE ROUTED WIRES
proc extract_and_time {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::pnr_dir/5_eco.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $::pnr_dir/5_eco.spef
    }
}
extract_and_time
set setup_before [worst_slack -max -corner ss]
set hold_before [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
puts [format "before: setup %.1f ps at SS, hold %.1f ps" $setup_before $hold_before]

# CLOCK OFFSET
# The project's clock report holds the mean register arrivals of clk and axi_clk within 20 ps of each
# other at SS on the extracted wires. The clock tree stage balances them by whole buffers on global
# routes, and the base's extracted trees came out 24.9 ps apart. Here the balance buffers take a
# slower or a faster flavour, one at a time, until the gap at SS is within clock_offset_window. That
# comes ahead of the hold fixes below, since a later axi_clk takes hold from the paths into it.
set clock_offset_window 16              ;# ps
proc clock_offset {} {
    set means {}
    foreach clock {clk axi_clk} {
        dict set means $clock [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] ss]]
    }
    return [expr {[dict get $means axi_clk] - [dict get $means clk]}]
}
set balance_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_balance_(clk|axi_clk)} [$inst getName] -> balanced_port]} {
        lappend balance_buffers $inst
    }
}
if {![llength $balance_buffers]} {
    set balanced_port none
}
set offset_before [clock_offset]
set offset_swaps {}
for {set step 0} {$step < 40} {incr step} {
    set offset [clock_offset]
    puts [format "clock offset: axi_clk %.1f ps against clk" $offset]
    if {abs($offset) <= $clock_offset_window} {
        break
    }
    # The buffers delay their own port's tree: slow them to move that tree later, speed them to move it
    # earlier.
    set later [expr {($offset < 0) == ($balanced_port eq "axi_clk")}]
    set step_map [expr {$later ? {SL L L R} : {R L L SL}}]
    set swapped 0
    foreach buffer $balance_buffers {
        set master [[$buffer getMaster] getName]
        regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour
        if {![dict exists $step_map $flavour]} {
            continue
        }
        set target $base[dict get $step_map $flavour]
        replace_cell [get_cells [$buffer getName]] [get_lib_cells */$target]
        lappend offset_swaps "[$buffer getName] $master>$target"
        set swapped 1
        break
    }
    if {!$swapped} {
        error [format "clk and axi_clk still %.1f ps apart with every balance buffer swapped" $offset]
    }
}
set offset_after [clock_offset]

# ENDPOINTS TO FIX
# An endpoint that misses hold at either corner gets a delay cell in front of its own pin, so that
# nothing else on the net is slowed. So does one within the ECO's hold margin that has setup slack
# to spare. Sign-off's extraction reads the long wires of the header vector clock branches slower
# than the router's does, by up to 11 ps at FF, and its port budgets put the AXI registers up to 8 ps
# lower, so those ends keep the whole margin. Other ends read at most 4.4 ps lower there, and keep a
# smaller one. Output ports are left out, since a cell there would stand between the port and its
# buffer.
set hold_pins {}
foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name $pin]
        set margin [expr {[regexp {^u_(hv_stage|axi)} $name] ? $eco_hold_margin : $eco_hold_margin_core}]
        set slack [get_property $path_end slack]
        if {$slack < 0 || ($slack < $margin && [get_property $pin slack_max] - $eco_grade_period_cut >= $eco_hold_setup_reserve)} {
            dict set hold_pins $name $margin
            puts [format "hold fix %s at %s: hold %.1f ps, setup %.1f ps" $name $corner $slack \
                      [get_property $pin slack_max]]
        }
    }
}
set setup_fix [expr {$setup_before < $eco_setup_margin}]

# THROUGH PATH
# rst_n reaches evt_ready through one gate between the two port buffers. The earlier stages leave the
# path out of setup repair, but their hold repair, which reads it about 33 ps worse than sign-off
# does, can still put a delay cell on it, and the gate keeps the size that placement gave it. Here
# any buffer or delay cell between the gate and the evt_ready port buffer comes out, and the gate
# becomes the SLVT AND2x4 that release 1.4's layouts had. The rst_n port buffer also drives the wire
# to the reset tree, 8 fF in these layouts against 2 fF in release 1.4's, so the tree's loads move
# behind a buffer of their own beside it, and the port buffer drives the gate and that buffer alone.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set ready_buffer [[net_driver [[$block findBTerm evt_ready] getNet]] getInst]
set through_cells {}
set through_gate [[net_driver [[$ready_buffer findITerm A] getNet]] getInst]
while {[regexp {^(BUF|HB)} [[$through_gate getMaster] getName]]} {
    lappend through_cells $through_gate
    set through_gate [[net_driver [[$through_gate findITerm A] getNet]] getInst]
}
if {![string match AND2x* [[$through_gate getMaster] getName]]} {
    error "evt_ready is driven through [$through_gate getName] ([[$through_gate getMaster] getName]), not an AND2"
}
set reset_buffer ""
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    set reset_buffer [$iterm getInst]
}
if {$reset_buffer eq "" || [llength [[[$block findBTerm rst_n] getNet] getITerms]] != 1} {
    error "rst_n does not meet one port buffer"
}
set reset_net [[$reset_buffer findITerm Y] getNet]
set tree_pins {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $through_gate} {
        lappend tree_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
# Repair can put the gate's rst_n input behind buffers or inverter pairs of the reset net. The input
# then moves onto the port buffer's net, so that the path keeps its one gate between the port buffers.
set gate_reset_input ""
foreach iterm [$through_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    set inversions 0
    while {$net ne $reset_net} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
            break
        }
        incr inversions [expr {$kind eq "INV"}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq $reset_net && $inversions % 2 == 0} {
        set gate_reset_input $iterm
    }
}
if {$gate_reset_input eq ""} {
    error "the evt_ready gate [$through_gate getName] does not take rst_n from its port buffer"
}
set gate_reset_moved [expr {[$gate_reset_input getNet] ne $reset_net}]
set split_tree [expr {[llength $tree_pins] > 1 || ([llength $tree_pins] == 1
                      && [[[$block findInst [file dirname [lindex $tree_pins 0]]] getMaster] getName] ne $reset_tree_cell)}]
set through_fix [expr {[llength $through_cells] || [[$through_gate getMaster] getName] ne $through_gate_cell
                       || $split_tree || $gate_reset_moved}]
# The root buffer adds a stage to every reset path, so the sizing below runs after it.
if {$split_tree} {
    set setup_fix 1
}

# Design repair leaves the nets of a port under case analysis alone, so the case on scan_en is
# lifted while its tree is counted and repaired.
proc limit_faults {} {
    unset_case_analysis [get_ports scan_en]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}
set limit_faults [limit_faults]
puts "[dict size $hold_pins] pins to fix for hold, $limit_faults slew and load faults, setup repair [expr {$setup_fix ? "needed" : "not needed"}]"

# EDITS
# Fill comes out first, so that the new cells find room. Every net whose pins changed or moved loses
# its wires and is routed again.
set hold_fixes 0
set hold_sizes {}
set edits [expr {[dict size $hold_pins] || $setup_fix || $limit_faults || $through_fix}]
if {$edits} {
    remove_fillers
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    set rewired {}
    if {$through_fix} {
        $ready_buffer setDoNotTouch 0
        set gate_output [[$through_gate findITerm Y] getNet]
        foreach cell $through_cells {
            set output [[$cell findITerm Y] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
        }
        [$ready_buffer findITerm A] connect $gate_output
        $ready_buffer setDoNotTouch 1
        lappend rewired $gate_output
        if {$gate_reset_moved} {
            set gate_reset_net [$gate_reset_input getNet]
            $gate_reset_input disconnect
            $gate_reset_input connect $reset_net
            lappend rewired $gate_reset_net $reset_net
        }
        $through_gate swapMaster [[ord::get_db] findMaster $through_gate_cell]
        # Outside setup repair the gate reads as all slack, which the repairs would give back for area,
        # and setup repair put a buffer ahead of it to speed the reset tree, so the gate and both its
        # nets are kept from them.
        $through_gate setDoNotTouch 1
        $gate_output setDoNotTouch 1
        if {$split_tree} {
            set box [$reset_buffer getBBox]
            set root [insert_buffer -buffer_cell $reset_tree_cell -load_pins $tree_pins \
                          -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
                          -buffer_name reset_tree_root -net_name reset_tree_root]
            set root [$block findInst [get_full_name $root]]
            lappend rewired $reset_net [[$root findITerm Y] getNet]
        }
        $reset_net setDoNotTouch 1
    }
    # Each delay cell starts as the smallest and grows only until its endpoint clears the margin,
    # since most ends lie within a few ps of it and the largest cell gives about 40 ps at FF.
    dict for {name margin} $hold_pins {
        set delay_cell [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $name] \
                            -buffer_name eco_hold -net_name eco_hold]
        foreach cell [lrange $hold_cells 1 end] {
            if {[get_property [get_pins $name] slack_min] >= $margin} {
                break
            }
            replace_cell $delay_cell $cell
        }
        dict incr hold_sizes [get_property [get_property $delay_cell liberty_cell] name]
        incr hold_fixes
    }
    if {$limit_faults} {
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
        set_case_analysis 0 [get_ports scan_en]
    }
    if {$setup_fix} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap
    }

    detailed_placement
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set changed [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    foreach net $rewired {
        dict set changed [$net getName] $net
    }
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "[dict size $changed] nets lose their wires"
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $pnr_dir/5_eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
}
set drc_count 0
if {[file exists $pnr_dir/5_eco_drc.rpt]} {
    set handle [open $pnr_dir/5_eco_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

# SAVE
write_db $pnr_dir/5_eco.odb
write_def $pnr_dir/5_eco.def
write_verilog $pnr_dir/5_eco.v

# SUMMARY
if {$edits} {
    extract_and_time
}
set summary [open $pnr_dir/5_eco_summary.txt w]
puts $summary [format "clock_offset_ps          %.1f before, %.1f after, %d swaps %s" $offset_before $offset_after \
                   [llength $offset_swaps] [join $offset_swaps {, }]]
puts $summary [format "through_path             %d cells taken out, gate %s, %d reset tree pins behind a root buffer%s" \
                   [llength $through_cells] $through_gate_cell [expr {$split_tree ? [llength $tree_pins] : 0}] \
                   [expr {$gate_reset_moved ? ", gate input moved onto the port buffer's net" : ""}]]
puts $summary [format "hold_fixes               %d%s" $hold_fixes \
                   [expr {$hold_fixes ? " ([join [lmap {cell count} $hold_sizes {format "%d %s" $count $cell}] {, }])" : ""}]]
puts $summary [format "setup_repair_run         %d" $setup_fix]
puts $summary [format "limit_faults             %d before, %d after" $limit_faults [limit_faults]]
puts $summary [format "router_violations        %d" $drc_count]
puts $summary [format "worst_setup_slack_ss_ps  %.1f before, %.1f after" $setup_before [worst_slack -max -corner ss]]
puts $summary [format "worst_hold_slack_ps      %.1f before, %.1f after" $hold_before \
                   [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]]
close $summary
