source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
set pnr_dir $::env(PNR_DIR)

# DESIGN
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $pnr_dir/1_floorplan.odb

# A constraint that matches nothing is a fault, not a warning.
tee -variable sdc_messages [list read_sdc $::env(SDC)]
if {[regexp -line {^.*(WARNING|ERROR).*$} $sdc_messages line]} {
    error "constraints: $line"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The header vector wires that the floorplan holds from repair
set block [ord::get_db_block]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
    }
}

# PORT BUFFERS
# Every switching port meets a buffer before placement, so that the rows are sized with them, and
# dont_touch keeps them from the repairs, and an input's wire too, where setup repair once put two
# inverters ahead of the rst_n buffer and the routing stage another buffer ahead of those. The
# buffers of hv_out join the east column's fence. scan_en gets a tree of its own after global
# placement. The scan ports are left to the routing stage, because the chains are stitched after
# global placement.
set dbu [$block getDefUnits]
set port_buffers 0
set input_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports
        || [llength [$net getITerms]] > $port_buffer_loads} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}]]
    set cell [expr {[$bterm getName] in $fast_ports ? $fast_port_buffer : $port_buffer}]
    if {[string match {hv_out\[*} [$bterm getName]]} {
        set cell $hv_out_port_buffer
    }
    if {[regsub {\[\d+\]$} [$bterm getName] {}] in $delay_ports} {
        set cell $delay_port_buffer
    }
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
                    -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    if {[$bterm getIoType] eq "INPUT"} {
        [$bterm getNet] setDoNotTouch 1
        lappend input_buffers [list [$block findInst [get_full_name $buffer]] [$pin xCenter] [$pin yCenter]]
    }
    if {[string match {hv_out\[*} [$bterm getName]]} {
        [$block findGroup u_hv_stage2] addInst [$block findInst [get_full_name $buffer]]
    }
    incr port_buffers
}
puts "$port_buffers ports buffered"

# GLOBAL PLACEMENT
# Timing-driven at the real clock. The fences hold the header vector stages at the core edges. The
# placer's own repair passes run at overflows of 0.3 and 0.18, on cells that are still far from their
# places, and kept 183 um2 of buffers in the final revision, 1.7 points of its rows. They are left
# out, so that the net weights alone steer placement and the repairs below size and buffer the
# placed netlist.
if {[info exists ::env(PRE_PLACE_TCL)]} {
    source $::env(PRE_PLACE_TCL)
}
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# The placer pulls an input's buffer toward its loads, up to 180 um from the pin for some AXI data
# ports, and the wire from the port is kept from repair. Each goes back to the core's edge beside
# its pin, and the later legalization finds it a site there.
set core [$block getCoreArea]
foreach input_buffer $input_buffers {
    lassign $input_buffer inst pin_x pin_y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
}

# SCAN STITCHING
# The header vector wires are held from repair at placement, and the stitch may join a scan input
# to them, so the hold is lifted for the stitch.
foreach net $held_nets {
    $net setDoNotTouch 0
}
source [file join $flow_dir scan_stitch.tcl]
foreach net $held_nets {
    $net setDoNotTouch 1
}
source [file join $flow_dir scan_enable.tcl]

# SPARE CELLS
source [file join $flow_dir spares.tcl]

# CONSTRAINT CHECK
# Every endpoint must be constrained once the chains are stitched. check_setup prints only faults.
tee -variable setup_messages [list check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops]
if {[string trim $setup_messages] ne ""} {
    error "constraints: [lindex [split [string trim $setup_messages] \n] 0]"
}

# DESIGN REPAIR
estimate_parasitics -placement
if {[info exists ::env(PRE_RESIZE_TCL)]} {
    source $::env(PRE_RESIZE_TCL)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/2_place_limits_before.txt
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin

# TIMING REPAIR
# Cells that timing repair rebuilds can break a slew limit again, so design repair runs once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin

# The later stages repair on global routes, which price these wires on their own layers.
foreach net $held_nets {
    $net setDoNotTouch 0
}

# TIMING
estimate_parasitics -placement
set worst [worst_slack -max]
set total [total_negative_slack -max]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $pnr_dir/2_place_setup.txt
report_checks -path_delay max -group_path_count 30 -format end >> $pnr_dir/2_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/2_place_limits.txt
set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
                            [sta::max_fanout_violation_count]}]

# Worst ten paths over both clocks. The depth counts the cells between the start and end points.
set path_rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set ends {}
    foreach pin [list $start_pin $end_pin] {
        if {![get_property $pin is_port]} {
            lappend ends [get_full_name [get_property $pin instance]]
        }
    }
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set instance [get_full_name [get_property $pin instance]]
        if {$instance ni $ends && $instance ni $cells} {
            lappend cells $instance
        }
    }
    lappend path_rows [list [get_property $path_end slack] [llength $cells] [get_full_name $start_pin] [get_full_name $end_pin]]
}
set paths [open $pnr_dir/2_place_paths.txt w]
puts $paths [format "%-9s %-6s %-55s %s" slack_ps depth startpoint endpoint]
foreach path_row [lrange [lsort -real -index 0 $path_rows] 0 9] {
    puts $paths [format "%-9.1f %-6d %-55s %s" {*}$path_row]
}
close $paths

# AREA
# Utilization counts taps and leaves out fill and decap, over the rows less hard placement blockages.
set cells 0
set taps 0
set spares 0
set cell_area 0.0
set spare_area 0.0
set square [expr {double([$block getDefUnits]) ** 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    } else {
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
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set cut [$blockage getBBox]
        set dx [expr {min([$box xMax], [$cut xMax]) - max([$box xMin], [$cut xMin])}]
        set dy [expr {min([$box yMax], [$cut yMax]) - max([$box yMin], [$cut yMin])}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area - double($dx) * $dy}]
        }
    }
}

set summary [open $pnr_dir/2_place_summary.txt w]
puts $summary [format "worst_setup_slack_ps  %.1f" $worst]
puts $summary [format "setup_tns_ps          %.1f" $total]
puts $summary [format "placed_cells          %d" $cells]
puts $summary [format "cells_without_spares  %d" [expr {$cells - $spares}]]
puts $summary [format "spare_cells           %d" $spares]
puts $summary [format "spare_area_um2        %.1f" [expr {$spare_area / $square}]]
puts $summary [format "tap_cells             %d" $taps]
puts $summary [format "port_buffers          %d" $port_buffers]
puts $summary [format "cell_area_um2         %.1f" [expr {$cell_area / $square}]]
puts $summary [format "row_area_um2          %.1f" [expr {$row_area / $square}]]
puts $summary [format "utilization           %.4f" [expr {$cell_area / $row_area}]]
puts $summary [format "limit_violations      %d" $limit_faults]
close $summary
puts [format "worst setup slack %.1f ps, TNS %.1f ps, %d cells, %.1f%% of the rows" $worst $total $cells \
          [expr {100.0 * $cell_area / $row_area}]]

# SAVE
write_db $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def
write_verilog $pnr_dir/2_place.v

# LEGALITY AND SUPPLY
# Judged on a legalized copy that is not saved: every macro and cell legal, every supply pin on the grid.
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# check_power_grid only asks that the shapes present are joined, so a row whose rails are missing
# passes it. Each row must also have a rail along its full length at both edges, one of each net.
set rails {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
                dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax] $net_name]
            }
        }
    }
}
proc rail_net {rails y x0 x1} {
    if {![dict exists $rails $y]} {
        return ""
    }
    foreach rail [dict get $rails $y] {
        lassign $rail low high net_name
        if {$low <= $x0 && $high >= $x1} {
            return $net_name
        }
    }
    return ""
}
set bare_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [rail_net $rails [$box yMin] [$box xMin] [$box xMax]]
    set top [rail_net $rails [$box yMax] [$box xMin] [$box xMax]]
    if {$bottom eq "" || $top eq "" || $bottom eq $top} {
        if {[incr bare_rows] <= 3} {
            puts "row [$row getName] at y [expr {[$box yMin] / double([$block getDefUnits])}] um lacks a rail"
        }
    }
}
if {$bare_rows} {
    error "$bare_rows rows without both supply rails"
}

# CONGESTION
# The router's report lists each crowded gcell, and the summary adds them up over 20 um tiles,
# worst first.
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
tee -variable route_messages \
    [list global_route -verbose -allow_congestion -congestion_report_file $pnr_dir/2_place_congestion.rpt]
set handle [open $pnr_dir/2_place_congestion.txt w]
puts $handle $route_messages
close $handle

set tiles {}
if {[file exists $pnr_dir/2_place_congestion.rpt]} {
    set handle [open $pnr_dir/2_place_congestion.rpt]
    while {[gets $handle line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> overflow]} {
            continue
        }
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
            set tile [list [expr {int($x / 20) * 20}] [expr {int($y / 20) * 20}]]
            dict incr tiles $tile $overflow
        }
    }
    close $handle
}
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_messages -> total_overflow]} {
    error "no congestion total in the global router's report"
}
set summary [open $pnr_dir/2_place_summary.txt a]
puts $summary [format "overflow_tracks       %d" $total_overflow]
puts $summary "overflow by 20 um tile (x y overflow):"
foreach {tile overflow} [lrange [lsort -stride 2 -index 1 -integer -decreasing $tiles] 0 19] {
    puts $summary [format "  %5d %5d %6d" {*}$tile $overflow]
}
close $summary
