set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set hv_width [expr {round($hv_column * $dbu)}]

# Each stage flop is fixed in its column at the row nearest its own pin, so that hv_in[i], both
# stages and hv_out[i] line up and the stage-to-stage wire runs straight east on M6. The delay cells
# that buffer each hv_in port are fixed just west of its flop. The fences keep other logic out of the
# columns, and the port inverters of hv_out beside their flops.
proc port_of_flop {inst side} {
    set net [[$inst findITerm [expr {$side eq "west" ? "D" : "QN"}]] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[llength [$net getBTerms]]} {
        return [list [lindex [$net getBTerms] 0] ""]
    }
    if {$side eq "west"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
                return [list [lindex [[$output getNet] getBTerms] 0] $cell]
            }
        }
    }
    return {}
}

proc free_spans {row taps low high} {
    set box [$row getBBox]
    set taken [list [list [$box xMin] $low] [list $high [$box xMax]]]
    if {[dict exists $taps [$box yMin]]} {
        foreach interval [dict get $taps [$box yMin]] {
            if {[lindex $interval 1] > [$box xMin] && [lindex $interval 0] < [$box xMax]} {
                lappend taken $interval
            }
        }
    }
    set spans {}
    set cursor [$box xMin]
    foreach interval [lsort -integer -index 0 $taken] {
        if {[lindex $interval 0] > $cursor} {
            lappend spans [list $cursor [lindex $interval 0]]
        }
        set cursor [expr {max($cursor, [lindex $interval 1])}]
    }
    if {$cursor < [$box xMax]} {
        lappend spans [list $cursor [$box xMax]]
    }
    return $spans
}

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

foreach stage {u_hv_stage1 u_hv_stage2} side {west east} {
    if {$side eq "west"} {
        set fence [list [$core xMin] [$core yMin] [expr {[$core xMin] + $hv_width}] [$core yMax]]
    } else {
        set fence [list [expr {[$core xMax] - $hv_width}] [$core yMin] [$core xMax] [$core yMax]]
    }
    set region [odb::dbRegion_create $block $stage]
    odb::dbBox_create $region {*}$fence
    $region setRegionType EXCLUSIVE

    set flops {}
    set port_cells {}
    foreach inst [$block getInsts] {
        if {![regexp "^${stage}\[./\]" [$inst getName]]} {
            continue
        }
        set port [port_of_flop $inst $side]
        if {![llength $port]} {
            error "[$inst getName] has no $side port of its own"
        }
        lassign $port bterm port_cell
        if {$port_cell ne ""} {
            lappend port_cells $port_cell
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set delay_cells {}
        if {$side eq "west"} {
            set net [$bterm getNet]
            foreach cell $hv_in_delay_cells {
                set buffer [insert_buffer -buffer_cell $cell -net [$net getName] \
                                -buffer_name port_buffer -net_name port_net]
                set delay_cell [$block findInst [get_full_name $buffer]]
                lappend delay_cells $delay_cell
                set net [[$delay_cell findITerm Y] getNet]
            }
            foreach delay_cell $delay_cells {
                set_dont_touch [get_cells [$delay_cell getName]]
            }
        }
        lappend flops [list $inst [expr {([$pin yMin] + [$pin yMax]) / 2}] $delay_cells]
    }
    if {![llength $flops]} {
        error "no flop of $stage"
    }

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > [lindex $fence 0] && [$box xMin] < [lindex $fence 2]} {
            lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] $row \
                              [free_spans $row $taps [lindex $fence 0] [lindex $fence 2]]]
        }
    }
    set rows [lsort -integer -index 0 $rows]

    set pitch [expr {round($row_height * $dbu)}]
    set first_y [lindex $rows 0 0]
    foreach flop [lsort -integer -index 1 $flops] {
        lassign $flop inst pin_y delay_cells
        set width [[$inst getMaster] getWidth]
        foreach delay_cell $delay_cells {
            incr width [[$delay_cell getMaster] getWidth]
        }
        set nearest [expr {max(0, min([llength $rows] - 1, round(($pin_y - $first_y) / double($pitch))))}]
        set best ""
        for {set step 0} {$step < [llength $rows] && $best eq ""} {incr step} {
            foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
                if {$index < 0 || $index >= [llength $rows]} {
                    continue
                }
                set spans [lindex $rows $index 2]
                for {set span 0} {$span < [llength $spans]} {incr span} {
                    lassign [lindex $spans $span] start end
                    if {$end - $start >= $width} {
                        set best [list $index $span $start]
                        break
                    }
                }
                if {$best ne ""} {
                    break
                }
            }
        }
        if {$best eq ""} {
            error "no room left in the $side column for [$inst getName]"
        }
        lassign $best index span start
        lassign [lindex $rows $index] row_y row spans
        foreach delay_cell $delay_cells {
            $delay_cell setOrient [$row getOrient]
            $delay_cell setLocation $start [[$row getBBox] yMin]
            $delay_cell setPlacementStatus FIRM
            incr start [[$delay_cell getMaster] getWidth]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $start [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lset spans $span 0 [expr {$start + $width}]
        lset rows $index 2 $spans
    }

    # Only movable cells join the fence's group. The placer fails on a group whose members are all fixed.
    if {[llength $port_cells]} {
        set group [odb::dbGroup_create $region $stage]
        foreach cell $port_cells {
            $group addInst $cell
        }
    }
    puts "$stage: [llength $flops] flops fixed and [llength $port_cells] port cells fenced in the $side column"
}
