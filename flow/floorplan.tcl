source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
set pnr_dir $::env(PNR_DIR)

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $liberty_files {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design_top

# OUTLINE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
puts [format "core %.3f x %.3f um" [expr {($core_x1 - $core_x0) / double($dbu)}] \
          [expr {($core_y1 - $core_y0) / double($dbu)}]]

# MACRO COLUMNS
# Each entry of macro_columns becomes a list of instances, banks stacked south to north.
set columns {}
foreach spec $macro_columns {
    lassign $spec table lane bank orient
    set members {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![regexp $macro_pattern($table) [$inst getName] -> inst_lane inst_bank]} {
            continue
        }
        if {$inst_lane == $lane && ($bank eq "*" || $inst_bank == $bank)} {
            lappend members [list $inst_bank $inst]
        }
    }
    if {![llength $members]} {
        error "no macro for column $spec"
    }
    set stack {}
    foreach member [lsort -integer -index 0 $members] {
        lappend stack [lindex $member 1]
    }
    lappend columns [list $table $orient $stack]
}

set placed 0
foreach column $columns {
    incr placed [llength [lindex $column 2]]
}
set all_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr all_macros
    }
}
if {$placed != $all_macros} {
    error "macro columns hold $placed macros, the netlist has $all_macros"
}

# COLUMN SPACING
# An FN column followed by an N column of the same table faces it across a pin channel. The centre
# channel takes whatever width the outline leaves, less a site a column for the snapping below.
set halo [expr {round($macro_halo * $dbu)}]
set hv_width [expr {round($hv_column * $dbu)}]
set label_gap [expr {round($label_channel * $dbu)}]
set used [expr {2 * ($hv_width + $halo)}]
for {set index 0} {$index < [llength $columns]} {incr index} {
    lassign [lindex $columns $index] table orient stack
    incr used [[[lindex $stack 0] getMaster] getWidth]
    if {$index == 0} {
        continue
    }
    lassign [lindex $columns [expr {$index - 1}]] previous_table previous_orient
    if {$previous_orient eq "FN" && $orient eq "N" && $table eq "label"} {
        incr used $label_gap
    }
}
set site [expr {round($site_width * $dbu)}]
set group_gap [expr {($core_x1 - $core_x0 - $used - [llength $columns] * $site) / $site * $site}]
if {$group_gap < $label_gap} {
    error "centre channel [expr {$group_gap / double($dbu)}] um is narrower than a label channel"
}
puts [format "centre channel %.3f um" [expr {$group_gap / double($dbu)}]]

# MACRO PLACEMENT
# Each column starts on a site, so that the rows end exactly at the halos. Backs that turn to each
# other are then up to one site apart, and their halos fall on the neighbour, where there are no
# rows anyway. The macros' M4 obstructions are wide metal, which must stand 0.072 um from other
# metal, so a gap under that is widened by whole sites until it is not.
set x [expr {$core_x0 + $hv_width + $halo}]
set stack_gap [expr {round($macro_stack_gap * $dbu)}]
set y0 [expr {$core_y0 + round($macro_south_band * $dbu)}]
set back_spacing [expr {round($macro_back_spacing * $dbu)}]
set previous_orient ""
foreach column $columns {
    lassign $column table orient stack
    if {$previous_orient eq "FN" && $orient eq "N"} {
        incr x [expr {$table eq "label" ? $label_gap : $group_gap}]
    }
    set back_edge $x
    set x [expr {$core_x0 + int(ceil(($x - $core_x0) / double($site))) * $site}]
    if {$previous_orient eq "N" && $orient eq "FN"} {
        while {$x > $back_edge && $x - $back_edge < $back_spacing} {
            incr x $site
        }
    }
    set y $y0
    set width 0
    foreach inst $stack {
        set master [$inst getMaster]
        set orientation [expr {$orient eq "FN" ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -orientation $orientation -exact \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        $inst setPlacementStatus FIRM
        incr y [expr {[$master getHeight] + $stack_gap}]
        set width [$master getWidth]
    }
    incr x $width
    set previous_orient $orient
}
if {$x + $halo + $hv_width > $core_x1} {
    error "the macro columns end [expr {($x + $halo + $hv_width - $core_x1) / double($dbu)}] um past the east column"
}

# HALOS
# Recorded on each macro for the later stages. The rows themselves are cut by tapcell below.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# TAPS
# Rows are cut at the halos first, so every row piece between macros gets its own end caps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source [file join $flow_dir pdn.tcl]

# PINS
source [file join $flow_dir pins.tcl]

# SCAN FLOP SWAP
source [file join $flow_dir scan_swap.tcl]

# HEADER VECTOR COLUMNS
source [file join $flow_dir hv_columns.tcl]

# ROUTING LAYERS
set_routing_layers -signal $signal_layers

# UTILIZATION
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set square [expr {double($dbu) * $dbu}]
set report [open $pnr_dir/1_floorplan_area.txt w]
puts $report [format "core_um2        %.1f" [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $square}]]
puts $report [format "row_um2         %.1f" [expr {$row_area / $square}]]
puts $report [format "cell_um2        %.1f" [expr {$cell_area / $square}]]
puts $report [format "utilization     %.4f" [expr {$cell_area / $row_area}]]
close $report
puts [format "rows %.1f um2, cells %.1f um2, utilization %.1f%%" [expr {$row_area / $square}] \
          [expr {$cell_area / $square}] [expr {100.0 * $cell_area / $row_area}]]

# SAVE
write_db $pnr_dir/1_floorplan.odb
write_def $pnr_dir/1_floorplan.def
