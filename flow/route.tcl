source [file join [file dirname [info script]] settings.tcl]
set pnr_dir $::env(PNR_DIR)

source [file join [file dirname [info script]] corners.tcl]
read_db $pnr_dir/3_cts.odb

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# As at the clock tree stage, the rst_n to evt_ready path is left out of setup repair and reports.
set_false_path -setup -from [get_ports rst_n] -to [get_ports evt_ready]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# SCAN ENABLE TREE
# scan_en is constant in both modes, and the router's timer put its slews well under what sign-off
# reads (155 against 366 ps at one pin), so timing repair left INVx1 and INVx2 cells driving a dozen
# loads there. Every smaller cell of the tree is sized up by its fanout instead.
set resized_tree 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x(\d+)(p\d+)?f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind drive fraction tag]} {
            continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} {
            continue
        }
        lappend pending [$output getNet]
        set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
        set size [expr {$loads > 16 ? 8 : 4}]
        set master [[ord::get_db] findMaster ${kind}x${size}_ASAP7_75t_$tag]
        if {$master ne "NULL" && $size > $drive} {
            $inst swapMaster $master
            incr resized_tree
        }
    }
}
detailed_placement
puts "$resized_tree cells of the scan_en tree sized up"

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
tee -variable route_messages [list global_route -verbose -allow_congestion \
                                  -congestion_report_file $pnr_dir/4_route_congestion.rpt]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_messages -> overflow]} {
    error "no congestion total in the global router's report"
}
set handle [open $pnr_dir/4_route_congestion.txt w]
puts $handle $route_messages
close $handle

# REPAIR ON GLOBAL ROUTES
# Cells that the repairs add or resize are placed and their nets routed again. Setup repair runs only
# on a miss and keeps every buffer: run unasked it resized 2,300 cells for area, hold cells among them,
# and hold repair then put 3,300 buffers back.
estimate_parasitics -global_routing
set setup_before [worst_slack -max -corner ss]
set hold_before [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
global_route -start_incremental
# Design repair leaves the nets of a port under case analysis alone, and scan_en is held in both
# modes. Its case is lifted for the repair, since sign-off checks the slews of its tree all the same.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
if {$setup_before < 0} {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
unset_dont_use $hold_cells
# Only ends that miss the margin are repaired, as after the tree.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_cells

# PORT BUFFERS
# Placement buffers the ports it can. The scan ports, stitched after global placement, and any port
# whose design repair tree does not start at the port get a buffer here, after hold repair, whose
# cells at a port serve as its buffer. dont_touch keeps them from later repairs.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    # An output that the logic also reads keeps those loads on the port's buffer.
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {$output && ![$iterm isOutputSignal]} {
            continue
        }
        if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
                        -buffer_name port_buffer -net_name port_net]
        lappend port_buffers [get_full_name $buffer]
    }
}
if {[llength $port_buffers]} {
    set_dont_touch [get_cells $port_buffers]
}
puts "[llength $port_buffers] ports buffered"

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set setup_after [worst_slack -max -corner ss]
set hold_after [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
set repaired_cells [expr {[llength [$block getInsts]] - $start_cells}]

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check can only come back empty.
set antenna_faults [check_antennas -report_file $pnr_dir/4_route_antenna.txt]

# FILL
# Fill and decap go in before detailed routing, so that the router sees their M1 shapes.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $pnr_dir/4_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set drc_count 0
if {[file exists $pnr_dir/4_route_drc.rpt]} {
    set handle [open $pnr_dir/4_route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

# SAVE
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $pnr_dir/4_route.odb
write_def $pnr_dir/4_route.def
write_verilog $pnr_dir/4_route.v

# TIMING ON EXTRACTED WIRES
# M8 has no resistance in the platform. It carries only supply straps here, but any analysis of
# them needs the value from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/4_route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $pnr_dir/4_route.spef
}

report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 > $pnr_dir/4_route_setup.txt
report_checks -path_delay min -corner ss -digits 1 > $pnr_dir/4_route_hold.txt
report_checks -path_delay min -corner ff -digits 1 >> $pnr_dir/4_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/4_route_limits.txt
report_clock_skew -digits 1 > $pnr_dir/4_route_clocks.txt
report_clock_latency -digits 1 >> $pnr_dir/4_route_clocks.txt

# SUMMARY
# Utilization counts taps and leaves out fill and decap, over the row area.
set cells 0
set fill 0
set spares 0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        incr fill
        continue
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
        incr cells
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set summary [open $pnr_dir/4_route_summary.txt w]
puts $summary [format "scan_en_cells_sized      %d" $resized_tree]
puts $summary [format "port_buffers_added       %d" [llength $port_buffers]]
puts $summary [format "global_route_overflow    %d" $overflow]
puts $summary [format "setup_ss_groute_ps       %.1f before repair, %.1f after" $setup_before $setup_after]
puts $summary [format "hold_groute_ps           %.1f before repair, %.1f after" $hold_before $hold_after]
puts $summary [format "cells_added_at_groute    %d" $repaired_cells]
puts $summary [format "antenna_violations       %d" $antenna_faults]
puts $summary [format "router_violations        %d" $drc_count]
puts $summary [format "worst_setup_slack_ss_ps  %.1f" [worst_slack -max -corner ss]]
puts $summary [format "setup_tns_ss_ps          %.1f" [total_negative_slack -max -corner ss]]
puts $summary [format "worst_hold_slack_ss_ps   %.1f" [worst_slack -min -corner ss]]
puts $summary [format "worst_hold_slack_ff_ps   %.1f" [worst_slack -min -corner ff]]
puts $summary [format "cells                    %d" $cells]
puts $summary [format "cells_without_spares     %d" [expr {$cells - $spares}]]
puts $summary [format "spare_cells              %d" $spares]
puts $summary [format "spare_area_um2           %.1f" [expr {$spare_area / double([$block getDefUnits]) ** 2}]]
puts $summary [format "fill_and_decap           %d" $fill]
puts $summary [format "utilization              %.4f" [expr {$cell_area / $row_area}]]
close $summary
