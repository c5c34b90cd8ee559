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

# GLOBAL PLACEMENT
# Timing-driven at the real clock. The fences hold the header vector stages at the core edges.
global_placement -timing_driven -density $place_density

# SCAN STITCHING
source [file join $flow_dir scan_stitch.tcl]

# TIMING
# Every endpoint must be constrained once the chains are stitched. check_setup prints only faults.
tee -variable setup_messages [list check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops]
if {[string trim $setup_messages] ne ""} {
    error "constraints: [lindex [split [string trim $setup_messages] \n] 0]"
}
estimate_parasitics -placement
set worst [worst_slack -max]
set total [total_negative_slack -max]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $pnr_dir/2_place_setup.txt
report_checks -path_delay max -group_path_count 30 -format end >> $pnr_dir/2_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/2_place_limits.txt

# AREA
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set square [expr {double([$block getDefUnits]) ** 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

set summary [open $pnr_dir/2_place_summary.txt w]
puts $summary [format "worst_setup_slack_ps  %.1f" $worst]
puts $summary [format "setup_tns_ps          %.1f" $total]
puts $summary [format "placed_cells          %d" $cells]
puts $summary [format "cell_area_um2         %.1f" [expr {$cell_area / $square}]]
close $summary
puts [format "worst setup slack %.1f ps, TNS %.1f ps, %d cells" $worst $total $cells]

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

# CONGESTION
# The router's report lists each crowded gcell, and the summary adds them up over 20 um tiles,
# worst first.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
tee -file $pnr_dir/2_place_congestion.txt \
    [list global_route -verbose -allow_congestion -congestion_report_file $pnr_dir/2_place_congestion.rpt]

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
set summary [open $pnr_dir/2_place_summary.txt a]
puts $summary "overflow by 20 um tile (x y overflow):"
foreach {tile overflow} [lrange [lsort -stride 2 -index 1 -integer -decreasing $tiles] 0 19] {
    puts $summary [format "  %5d %5d %6d" {*}$tile $overflow]
}
close $summary
