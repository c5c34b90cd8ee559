source [file join [file dirname [info script]] settings.tcl]
set pnr_dir $::env(PNR_DIR)

source [file join [file dirname [info script]] corners.tcl]
read_db $pnr_dir/2_place.odb

# CONSTRAINTS
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# MACRO CLOCK GATES
# Each macro is clocked through a gate of its own. The twelve gates are taken off the clock before the
# tree is built, so that the tree builder does not balance them with the registers. They are hung on
# the register tree below, ahead of the registers that feed their macros.
set macro_clock_pins {}
set macro_gate_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set drivers [driver_iterms [$iterm getNet]]
    set gate [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : "NULL"}]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is not clocked through a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    if {[[$gate_clock getNet] getName] ne "clk"} {
        error "[$gate getName] is not clocked by clk"
    }
    $gate_clock disconnect
    lappend macro_clock_pins $iterm
    lappend macro_gate_pins $gate_clock
}

# HEADER VECTOR BRANCHES
# The two branches fixed at the floorplan are taken off clk while the tree is built, so that the tree
# builder neither buffers them again nor balances against them, and hang on the clk port's net after.
set hv_clock_roots {}
foreach side {west east} {
    set root [$block findInst hv_clock_${side}_root]
    if {$root eq "NULL"} {
        error "no clock branch for the $side header vector column"
    }
    unset_dont_touch [get_cells [$root getName]]
    set iterm [$root findITerm A]
    $iterm disconnect
    lappend hv_clock_roots $iterm
}

# CLOCK TREES
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
foreach iterm $hv_clock_roots {
    $iterm connect [[$block findBTerm clk] getNet]
    set_dont_touch [get_cells [[$iterm getInst] getName]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean register latency and the latency at one pin, at SS, midway between early and late.
set ::clock_tree_built 1
proc register_latency {clock} {
    return [mean_clock_arrival $clock ss]
}

proc pin_latency {pin} {
    tee -quiet -variable text [list report_arrival -scene ss -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# CLOCK TREE WALK
# The parent of a tree net is the input net of its buffer. Clock gates end the walk, so that no macro
# hangs behind one.
proc driver_input_net {net} {
    foreach iterm [driver_iterms $net] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set input [$inst findITerm A]
        if {[$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return ""
}

proc on_plain_branch {net root} {
    while {$net ne ""} {
        if {[$net getName] eq $root} {
            return 1
        }
        set net [driver_input_net $net]
    }
    return 0
}

# MACROS ON THE TREE
# Each macro's gate is placed beside its clock pin with a buffer between them, since the gate cannot
# drive the 25 fF pin within the slew limit. The gate is driven from the tree above the registers
# nearest to the macro: from the leaf net of the nearest register, the tree is climbed one level at a
# time until the macro pin comes out at least macro_clock_lead ahead of the earliest register that
# feeds the macro.
proc feeding_clock_pins {macro} {
    set found {}
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]
            && ![[[sta::sta_to_db_inst [get_cells -of_objects $start]] getMaster] isBlock]} {
            lappend found $start
        }
    }
    return $found
}

proc earliest_latency {pins} {
    set earliest ""
    foreach pin $pins {
        set value [pin_latency $pin]
        if {$earliest eq "" || $value < $earliest} {
            set earliest $value
        }
    }
    return $earliest
}

set registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match u_hv_stage* [$inst getName]]} {
        set box [$inst getBBox]
        lappend registers [list $inst [$box xMin] [$box yMin]]
    }
}

foreach iterm $macro_clock_pins gate_clock $macro_gate_pins {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set pin_y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Nearest register on a plain branch of the tree, not behind a clock gate
    set nearest ""
    foreach register $registers {
        lassign $register flop x y
        set net [[$flop findITerm CLK] getNet]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {($nearest eq "" || $distance < [lindex $nearest 0]) && [on_plain_branch $net clk]} {
            set nearest [list $distance $net]
        }
    }
    if {$nearest eq ""} {
        error "no register on a plain branch of the clk tree for [$inst getName]"
    }
    set net [lindex $nearest 1]

    $gate_clock connect $net
    set name [string map {u_core. {} .u_macro {}} [$inst getName]]
    set side [expr {[$inst getOrient] eq "MY" ? 1.5 : -1.5}]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [$inst getName]/clk] \
        -buffer_name clock_macro_$name -net_name clock_macro_$name \
        -location [list [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]
    set gate [$gate_clock getInst]
    $gate setLocation [expr {$pin_x + round(2 * $side * $dbu)}] $pin_y
    $gate setPlacementStatus PLACED
    set pin [get_pins [$inst getName]/clk]
    set feeding [feeding_clock_pins [$inst getName]]
    if {![llength $feeding]} {
        error "no register feeds [$inst getName]"
    }
    dict set macro_feeding [$inst getName] $feeding
    set lead -1e9
    while {1} {
        set net [driver_input_net $net]
        if {$net eq ""} {
            error "[$inst getName] is only [format %.1f $lead] ps ahead at the root of the tree"
        }
        $gate_clock disconnect
        $gate_clock connect $net
        estimate_parasitics -placement
        set lead [expr {[earliest_latency $feeding] - [pin_latency $pin]}]
        if {$lead >= $macro_clock_lead} {
            break
        }
    }
    puts [format "%s on %s, %.1f ps ahead" [$inst getName] [$net getName] $lead]
}

# The ports count from the mean register latency from here on.
read_constraints
set_propagated_clock [all_clocks]

# HEADER VECTOR BRANCH DELAY
# The tree's latency differs from run to run by up to 30 ps, and the branches are fixed. The ports
# count from the mean register latency, so a late west column costs hv_in a hold cell a bit and an
# early east column costs hv_out the same. Each chain is laid out at the floorplan with more stages
# than it needs, and stages are taken off its end until the column sits no later than its limit
# against the mean, read on global routes, where hold is repaired. A stage is worth about 16 ps.
proc column_offset {side} {
    set stage [expr {$side eq "west" ? "u_hv_stage1" : "u_hv_stage2"}]
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical $stage.*/CLK] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "no clock pins in $stage"
    }
    return [expr {$total / $count - [register_latency clk]}]
}

set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
set stages $hv_clock_root_stages
while {1} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set removed 0
    foreach side {west east} {
        set offset [column_offset $side]
        set count [dict get $stages $side]
        puts [format "%s column %.1f ps against the mean with %d stages" $side $offset $count]
        if {$offset <= [dict get $hv_clock_offset_limit $side]} {
            continue
        }
        if {$count == 1} {
            error [format "the $side column is still %.1f ps against the mean with one stage" $offset]
        }
        set last [$block findInst hv_clock_${side}_stage$count]
        set middle [$block findInst hv_clock_${side}_middle]
        unset_dont_touch [get_cells [list [$last getName] [$middle getName]]]
        set input [[$last findITerm A] getNet]
        set output [[$last findITerm Y] getNet]
        [$middle findITerm A] disconnect
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        [$middle findITerm A] connect $input
        set_dont_touch [get_cells [$middle getName]]
        dict incr stages $side -1
        incr removed
    }
    if {!$removed} {
        break
    }
}
estimate_parasitics -placement

# CLOCK BALANCE
# axi_clk arrives on its own port but is timed as synchronous to clk, so the mean latencies of the
# two trees are evened out with buffers at the root of the earlier one, to the offset that the
# placement estimate needs.
proc balance_gap {} {
    global clock_balance_target
    return [expr {[register_latency clk] - [register_latency axi_clk] - $clock_balance_target}]
}

# Buffers go in on one side only, and a gap that changes sign ends the loop.
set balance_buffers 0
set first_gap [balance_gap]
for {set round 0} {$round < 24} {incr round} {
    set gap [balance_gap]
    puts [format "clock balance: clk %.1f ps, axi_clk %.1f ps" [register_latency clk] [register_latency axi_clk]]
    if {abs($gap) <= $clock_balance_tolerance || $gap * $first_gap < 0} {
        break
    }
    set port [expr {$gap > 0 ? "axi_clk" : "clk"}]
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell $clock_balance_buffer -net [$net getName] \
        -buffer_name clock_balance_$port -net_name clock_balance_$port
    incr balance_buffers
    estimate_parasitics -placement
}
if {abs($gap) > 2 * $clock_balance_tolerance} {
    error [format "clk and axi_clk still %.1f ps from the balance target" $gap]
}

# CONSTRAINTS AGAINST THE TREE
# The balance moved the mean register latency, which the port delays count from, so the SDC is read
# again.
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# TIMING REPAIR
# The router's timer reads the rst_n to evt_ready through path about 64 ps worse than sign-off does,
# for the reason given in the ECO stage, and in one run this repair put 709 buffers on the rst_n tree
# for it. The path is left out of the setup repair and reports of this stage and the routing stage,
# not out of sign-off.
set_false_path -setup -from [get_ports rst_n] -to [get_ports evt_ready]

# Repair runs on global routes, as at the routing stage. The placement estimate takes every clock
# wire as M5, while the long wires of the header vector branches are routed higher and came out
# about 40 ps faster, so hold repair on the estimate padded the hv_in paths against a late clock.
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
set cells_setup [llength [$block getInsts]]
# The delay cells are barred for synthesis with the other small cells, but they hold far more delay
# per site than buffers. About two thirds of the hold repair is on the 1,024 short paths from hv_in,
# where buffers alone took 7,200 cells.
unset_dont_use $hold_cells
# Unasked, the repair also pads ends that already meet the margin. At the routing stage that padding
# added about 3,000 cells where 327 ends missed.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

# SCAN ENABLE TREE
# scan_en is held constant in both modes, so no timing repair looks at it. Its tree, built after
# global placement, is counted here.
set scan_buffers 0
set scan_loads 0
set scan_fanout 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr scan_buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        } else {
            incr scan_loads
        }
    }
    set scan_fanout [expr {max($scan_fanout, $fanout)}]
}
if {$scan_loads < $scan_chains} {
    error "scan_en reaches only $scan_loads pins"
}

# REPORTS
report_clock_skew -digits 1 > $pnr_dir/3_cts_clocks.txt
report_clock_latency -digits 1 >> $pnr_dir/3_cts_clocks.txt
foreach clock {clk axi_clk} {
    foreach corner {ss ff} {
        report_clock_skew -clock $clock -corner $corner -digits 1 >> $pnr_dir/3_cts_clocks.txt
        report_clock_latency -clock $clock -corner $corner -digits 1 >> $pnr_dir/3_cts_clocks.txt
    }
}
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 > $pnr_dir/3_cts_setup.txt
report_checks -path_delay min -corner ss -digits 1 > $pnr_dir/3_cts_hold.txt
report_checks -path_delay min -corner ff -digits 1 >> $pnr_dir/3_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/3_cts_limits.txt

set summary [open $pnr_dir/3_cts_summary.txt w]
puts $summary [format "worst_setup_slack_ss_ps  %.1f" [worst_slack -max -corner ss]]
puts $summary [format "setup_tns_ss_ps          %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "worst_hold_slack_ss_ps   %.1f" [worst_slack -min -corner ss]]
puts $summary [format "worst_hold_slack_ff_ps   %.1f" [worst_slack -min -corner ff]]
puts $summary [format "hold_tns_ff_ps           %.1f" [total_negative_slack -min -corner ff]]
puts $summary [format "hold_buffers             %d" $hold_buffers]
puts $summary [format "balance_buffers          %d" $balance_buffers]
puts $summary [format "scan_en_tree             %d buffers, %d loads, fanout %d at most" $scan_buffers $scan_loads $scan_fanout]
puts $summary [format "cells_added              %d" [expr {[llength [$block getInsts]] - $cells_before}]]
foreach clock {clk axi_clk} {
    foreach corner {ss ff} {
        puts $summary [format "mean_latency_%s_%s  %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
foreach iterm $macro_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set name [[$iterm getInst] getName]
    puts $summary [format "macro_lead_ss_ps  %-32s %.1f" $name \
                       [expr {[earliest_latency [dict get $macro_feeding $name]] - [pin_latency $pin]}]]
}
close $summary

# SAVE
write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
write_sdc $pnr_dir/3_cts.sdc
