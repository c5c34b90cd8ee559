source [file join [file dirname [info script]] settings.tcl]
set pnr_dir $::env(PNR_DIR)

# SPEED GRADE STAGE
# One layout serves both grades. The stages before this one close it at 1.06 GHz, and this one closes
# it at 1.12 GHz on the routed database by threshold voltage alone: each cell on a path that is short
# of the margin may take a faster flavour of the same footprint. No cell is added, removed, moved or
# resized, and no wire changes, so the routing and the rows stay as the ECO stage left them.

source [file join [file dirname [info script]] corners.tcl]
read_db $pnr_dir/5_eco.odb

# CONSTRAINTS
# The functional constraints at the 1.12 GHz grade.
set ::LFIB_GRADE 1120
prepare_routed_timing
foreach corner {ss ff} {
    read_spef -corner $corner $pnr_dir/5_eco.spef
}

# The router's timer times an output delay against the late clock arrival of its reference register
# for hold and the early one for setup, and gives no reconvergence credit against an input delay on the
# same register. Sign-off takes both from the data's own side, where they cancel. The rst_n to evt_ready
# through path therefore reads worse here by the gap between that register's late and early arrival,
# about 63 ps at SS and 34 ps at FF for setup and hold alike. It is left out of this session's repair,
# its hold guard and its worst slacks, not out of sign-off.
set_false_path -from [get_ports rst_n] -to [get_ports evt_ready]

# RESET MARGIN
# rst_n keeps its 300 ps outside the block at both grades, so its paths lose the whole 50 ps of the
# shorter period, and every kind of them is to keep 20 ps at SS. The swaps see rst_n later by
# grade_reset_extra, so that its paths are repaired to the margin plus that.
set_input_delay {*}[at_mean_arrival clk] -max [expr {300 + $grade_reset_extra}] [get_ports rst_n]

set block [ord::get_db_block]
proc layout_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $state
}
proc worst_hold {} {
    return [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
}
set before [layout_state]
set setup_before [worst_slack -max -corner ss]
set hold_before [worst_hold]
puts [format "before: setup %.1f ps at SS, hold %.1f ps" $setup_before $hold_before]

# HOLD ENDS
# Each end under the ECO's hold margin at either corner, with its slack, so that a swap may take no
# end below the margin, nor one already under it lower than it was.
proc hold_ends {} {
    set ends {}
    foreach corner {ss ff} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $::eco_hold_margin] {
            set key [list [get_full_name [get_property $path_end endpoint]] $corner]
            dict set ends $key [list [get_property $path_end slack] $path_end]
        }
    }
    return $ends
}
set hold_ends_before [hold_ends]

# HEADER VECTOR COLUMNS
# Sign-off holds each port register within 5% of the period of the mean register latency at every
# corner, 44.65 ps at 1.12 GHz. The clock tree stage sets each column by whole stages of its branch on
# global routes, so an extracted column can stand outside that window. Here the buffers over the
# latest east or the earliest west register take a faster or a slower flavour, one at a time, until
# both columns are within the window less a margin. The chain's stages go first, from the root's end,
# since each moves the whole column by a little. The root, which drives the long wire to the column,
# moved the west column by 12 ps and goes last, and a leaf moves only its own 64 registers.
# The offset of each column register against the mean register latency, at each corner.
proc corner_means {} {
    set means {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
        dict set means $corner [::clock_arrival::mean $pins]
    }
    return $means
}

proc column_extremes {means} {
    set extremes {}
    foreach side {west east} stage {u_hv_stage1 u_hv_stage2} {
        set extreme ""
        foreach pin [get_pins -hierarchical $stage.*/CLK] {
            dict for {corner mean} $means {
                tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
                if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
                    error "no rising clk arrival at [get_full_name $pin]"
                }
                set offset [expr {($early + $late) / 2.0 - $mean}]
                if {$extreme eq "" || ($side eq "east" ? $offset > [lindex $extreme 0] : $offset < [lindex $extreme 0])} {
                    set extreme [list $offset [get_full_name $pin] $corner]
                }
            }
        }
        dict set extremes $side $extreme
    }
    return $extremes
}

# The buffers from the clk port down to a register's clock pin, root last.
proc branch_buffers {pin_name} {
    set inst [$::block findInst [file dirname $pin_name]]
    set net [[$inst findITerm [file tail $pin_name]] getNet]
    set buffers {}
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match hv_clock_* [$driver getName]]} {
            error "$pin_name is not clocked through its column's branch"
        }
        set buffers [linsert $buffers 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return [concat [lrange $buffers 1 end] [lindex $buffers 0]]
}

set flavour_step {east {R L L SL} west {SL L L R}}
set column_swaps {west {} east {}}
for {set step 0} {$step < 40} {incr step} {
    set extremes [column_extremes [corner_means]]
    lassign [dict get $extremes east] late late_pin late_corner
    lassign [dict get $extremes west] early early_pin early_corner
    puts [format "columns: west earliest %.1f ps (%s), east latest %.1f ps (%s)" $early $early_corner $late $late_corner]
    if {$late - $grade_column_window > -$early - $grade_column_window} {
        lassign [list east $late_pin [expr {$late - $grade_column_window}]] side pin_name excess
    } else {
        lassign [list west $early_pin [expr {-$early - $grade_column_window}]] side pin_name excess
    }
    if {$excess <= 0} {
        break
    }
    set swapped 0
    foreach buffer [branch_buffers $pin_name] {
        set master [[$buffer getMaster] getName]
        regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour
        if {![dict exists [dict get $flavour_step $side] $flavour]} {
            continue
        }
        set target $base[dict get [dict get $flavour_step $side] $flavour]
        unset_dont_touch [get_cells [$buffer getName]]
        replace_cell [get_cells [$buffer getName]] [get_lib_cells */$target]
        set_dont_touch [get_cells [$buffer getName]]
        dict lappend column_swaps $side "[$buffer getName] $master>$target"
        set swapped 1
        break
    }
    if {!$swapped} {
        error "no buffer left to swap on the branch of $pin_name"
    }
}
if {$step == 40} {
    error "the header vector columns are still outside the window after 40 swaps"
}
set column_after [column_extremes [corner_means]]

# After the column swaps no hold end may fall under the ECO's hold margin, nor one already under it
# lower than it was. The guard of the setup swaps below can take back only cells on data paths.
proc lowered_hold_ends {ends_before} {
    set lowered {}
    dict for {key entry} [hold_ends] {
        lassign $entry slack path_end
        set floor $::eco_hold_margin
        if {[dict exists $ends_before $key]} {
            set floor [expr {min($floor, [lindex [dict get $ends_before $key] 0])}]
        }
        if {$slack < $floor - 0.05} {
            lappend lowered $path_end
        }
    }
    return $lowered
}
set lowered [lowered_hold_ends $hold_ends_before]
if {[llength $lowered]} {
    error "the column swaps lowered [llength $lowered] hold ends, first at [get_full_name [get_property [lindex $lowered 0] endpoint]]"
}

# SWAPS
# Setup repair with threshold swaps alone. A swap that takes a hold end lower is taken back, its cell
# is kept from further swaps, and the repair runs again, three rounds at the most. The delay cells of
# hold repair are kept too, since the repair counts a buffer of the same footprint as their swap.
set kept {}
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        dict set kept [$inst getName] 1
    }
}
set_dont_touch [get_cells [dict keys $kept]]
set taken_back 0
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp \
        -setup_margin $grade_setup_margin
    set hurt [lowered_hold_ends $hold_ends_before]
    puts "round $round: [llength $hurt] hold ends lower than the swaps found them"
    if {![llength $hurt]} {
        break
    }
    foreach path_end $hurt {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            set name [$inst getName]
            set original [lindex [dict get $before $name] 2]
            if {[[$inst getMaster] getName] ne $original} {
                replace_cell [get_cells $name] [get_lib_cells */$original]
                incr taken_back
            }
            dict set kept $name 1
        }
    }
    set_dont_touch [get_cells [dict keys $kept]]
}
if {[llength $hurt]} {
    error "[llength $hurt] hold ends still lower after three rounds of swaps"
}
if {[dict size $kept]} {
    unset_dont_touch [get_cells [dict keys $kept]]
}

# WHAT CHANGED
# Only the flavour of a cell may change: its name, place, orientation and footprint stay.
set after [layout_state]
if {[dict size $after] != [dict size $before]} {
    error "the stage changed the cell count from [dict size $before] to [dict size $after]"
}
set swaps {}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        error "new cell $name"
    }
    lassign [dict get $before $name] location orient master
    if {[lrange $entry 0 1] ne [list $location $orient]} {
        error "$name moved"
    }
    set new [lindex $entry 2]
    if {$new ne $master} {
        regsub {_ASAP7_75t_(R|L|SL)$} $master {} old_base
        regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
        if {$old_base ne $new_base} {
            error "$name changed from $master to $new, not a threshold swap"
        }
        regexp {_(R|L|SL)$} $master -> from
        regexp {_(R|L|SL)$} $new -> to
        dict incr swaps "$from>$to"
    }
}

# SAVE
# The wires are those of the ECO stage, and are extracted again for the new pin loads.
write_db $pnr_dir/6_grade.odb
write_def $pnr_dir/6_grade.def
write_verilog $pnr_dir/6_grade.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_grade.spef
foreach corner {ss ff} {
    read_spef -corner $corner $pnr_dir/6_grade.spef
}

# SUMMARY
set summary [open $pnr_dir/6_grade_summary.txt w]
set swap_count 0
dict for {kind count} $swaps {
    incr swap_count $count
}
puts $summary [format "threshold_swaps          %d (%s)" $swap_count [join [lsort [dict keys $swaps]] {, }]]
dict for {kind count} $swaps {
    puts $summary [format "  %-22s %d" $kind $count]
}
puts $summary [format "swaps_taken_back         %d" $taken_back]
foreach side {west east} {
    puts $summary [format "column_swaps_%-11s %d %s" $side [llength [dict get $column_swaps $side]] \
                       [join [dict get $column_swaps $side] {, }]]
}
lassign [dict get $column_after west] early early_pin early_corner
lassign [dict get $column_after east] late late_pin late_corner
puts $summary [format "hv_column_window_ps      west earliest %.1f at %s, east latest %.1f at %s, window %.1f" \
                   $early $early_corner $late $late_corner $grade_column_window]
puts $summary [format "worst_setup_slack_ss_ps  %.1f before, %.1f after (1.12 GHz, rst_n to evt_ready left out, rst_n %.0f ps late)" \
                   $setup_before [worst_slack -max -corner ss] $grade_reset_extra]
puts $summary [format "worst_hold_slack_ps      %.1f before, %.1f after" $hold_before [worst_hold]]

# The ECO stage's delay cells, and the least setup slack at 1.12 GHz through any of them
set delay_cells 0
set delay_setup ""
foreach inst [$block getInsts] {
    if {![string match eco_hold* [$inst getName]]} {
        continue
    }
    incr delay_cells
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    set delay_setup [expr {$delay_setup eq "" ? $slack : min($delay_setup, $slack)}]
}
puts $summary [format "eco_delay_cells          %d, least setup slack through them %s ps" $delay_cells \
                   [expr {$delay_cells ? [format %.1f $delay_setup] : "--"}]]
close $summary
