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
    set low [expr {max($low, [$box xMin])}]
    set high [expr {min($high, [$box xMax])}]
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

# Fixes a cell in the free span nearest to (x, y) among the rows given, and takes that room out of
# the span.
proc place_fixed {rows_name inst x y} {
    upvar $rows_name rows
    global dbu site_width
    set site [expr {round($site_width * $dbu)}]
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] row_y row spans
        for {set span 0} {$span < [llength $spans]} {incr span} {
            lassign [lindex $spans $span] start end
            if {$end - $start < $width} {
                continue
            }
            set left [expr {$start + round(double($x - $start) / $site) * $site}]
            set left [expr {max($start, min($end - $width, $left))}]
            set cost [expr {abs($left - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $span $left]
            }
        }
    }
    if {$best eq ""} {
        error "no room for [$inst getName]"
    }
    lassign $best cost index span left
    lassign [lindex $rows $index] row_y row spans
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lassign [lindex $spans $span] start end
    set pieces {}
    if {$left > $start} {
        lappend pieces [list $start $left]
    }
    if {$end > $left + $width} {
        lappend pieces [list [expr {$left + $width}] $end]
    }
    lset rows $index 2 [lreplace $spans $span $span {*}$pieces]
}

proc clock_buffer {name master_name input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Rows near the clk pin, for the roots of both branches
set clock_net [[$block findBTerm clk] getNet]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pitch [expr {round($row_height * $dbu)}]
set top_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [expr {[$clock_pin xCenter] - round($hv_clock_root_reach * $dbu)}]
    set high [expr {[$clock_pin xCenter] + round($hv_clock_root_reach * $dbu)}]
    if {[$box yMin] > [$core yMax] - 6 * $pitch && [$box yMax] < [$core yMax] - $pitch
        && [$box xMax] > $low && [$box xMin] < $high} {
        lappend top_rows [list [expr {([$box yMin] + [$box yMax]) / 2}] $row [free_spans $row $taps $low $high]]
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
            $inst swapMaster [[ord::get_db] findMaster $hv_first_stage_cell]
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
        lset spans $span 0 [expr {$start + [[$inst getMaster] getWidth]}]
        lset rows $index 2 $spans
    }

    # CLOCK BRANCH
    # Each column gets its own branch of the clk tree: a root buffer under the clk pin, a chain of
    # buffers at the column's top that sets its delay, a driver at the column's middle, trunk buffers
    # and leaf buffers, all fixed here. The tree builder never sees
    # it, so its insertion delay is the same in both revisions and the hv_in delay cells fit both.
    set column_x [expr {([lindex $fence 0] + [lindex $fence 2]) / 2}]
    set offset [expr {round($hv_clock_root_offset * $dbu) * ($side eq "west" ? -1 : 1)}]
    set root [clock_buffer hv_clock_${side}_root $hv_clock_root_cell $clock_net]
    place_fixed top_rows $root [expr {[$clock_pin xCenter] + $offset}] [expr {[$core yMax] - 3 * $pitch}]
    set driver $root
    for {set level 1} {$level <= [dict get $hv_clock_root_stages $side]} {incr level} {
        set driver [clock_buffer hv_clock_${side}_stage$level $hv_clock_root_cell [[$driver findITerm Y] getNet]]
        place_fixed rows $driver $column_x [$core yMax]
    }

    set middle [clock_buffer hv_clock_${side}_middle $hv_clock_root_cell [[$driver findITerm Y] getNet]]
    place_fixed rows $middle $column_x [expr {([$core yMin] + [$core yMax]) / 2}]

    set ordered {}
    foreach flop $flops {
        set box [[lindex $flop 0] getBBox]
        lappend ordered [list [lindex $flop 0] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set per_leaf [expr {int(ceil([llength $ordered] / double($hv_clock_leaves)))}]
    set per_trunk [expr {$hv_clock_leaves / $hv_clock_trunks}]
    for {set trunk 0} {$trunk < $hv_clock_trunks} {incr trunk} {
        set first [expr {$trunk * $per_trunk * $per_leaf}]
        set last [expr {min([llength $ordered], ($trunk + 1) * $per_trunk * $per_leaf) - 1}]
        set trunk_y [expr {([lindex $ordered $first 1] + [lindex $ordered $last 1]) / 2}]
        set trunk_inst [clock_buffer hv_clock_${side}_trunk$trunk $hv_clock_trunk_cell [[$middle findITerm Y] getNet]]
        place_fixed rows $trunk_inst $column_x $trunk_y
        for {set leaf [expr {$trunk * $per_trunk}]} {$leaf < ($trunk + 1) * $per_trunk} {incr leaf} {
            set members [lrange $ordered [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
            if {![llength $members]} {
                continue
            }
            set leaf_y [expr {([lindex $members 0 1] + [lindex $members end 1]) / 2}]
            set leaf_inst [clock_buffer hv_clock_${side}_leaf$leaf $hv_clock_leaf_cell [[$trunk_inst findITerm Y] getNet]]
            place_fixed rows $leaf_inst $column_x $leaf_y
            foreach member $members {
                set clock_pin_iterm [[lindex $member 0] findITerm CLK]
                if {[$clock_pin_iterm getNet] ne $clock_net} {
                    error "[[lindex $member 0] getName] is not clocked by clk"
                }
                $clock_pin_iterm disconnect
                $clock_pin_iterm connect [[$leaf_inst findITerm Y] getNet]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match hv_clock_${side}_* [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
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

# REPEATERS
# Each bit's wire from stage to stage crosses about 250 um of macros. Synthesis puts one inverter on
# it, which is resized here and fixed in the pin channel of the second label pair, about 72 um east of
# the first stage, which is about as far as that stage's flop can drive. Both halves of the wire are
# kept from repair. The estimate prices them on the lower layers, and repair took two or three more
# inverters a bit (about 0.23 um2 a bit, against 0.09 now), where the routed wires on M4 to M6 need
# none. The bits are spread over lanes a few sites apart, to keep their via stacks apart.
lassign $hv_repeater_channel west_name east_name
set west_macro [$block findInst $west_name]
set east_macro [$block findInst $east_name]
if {$west_macro eq "NULL" || $east_macro eq "NULL"} {
    error "no macros $hv_repeater_channel around the repeater channel"
}
set channel_low [[$west_macro getBBox] xMax]
set channel_high [[$east_macro getBBox] xMin]
set channel_x [expr {$channel_low + round($hv_repeater_offset * $dbu)}]

set occupied {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set site [expr {round($site_width * $dbu)}]
set repeater_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $channel_low && [$box xMin] < $channel_high} {
        set low [expr {[$box xMin] + int(ceil(double($channel_low - [$box xMin]) / $site)) * $site}]
        set high [expr {[$box xMin] + int(floor(double($channel_high - [$box xMin]) / $site)) * $site}]
        lappend repeater_rows [list [expr {([$box yMin] + [$box yMax]) / 2}] $row \
                                   [free_spans $row $occupied $low $high]]
    }
}

set step [expr {round($hv_repeater_step * $dbu)}]
set repeaters 0
foreach inst [$block getInsts] {
    if {![regexp {^u_hv_stage2[./]q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
        continue
    }
    set net [[$inst findITerm D] getNet]
    set repeater ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set repeater [$iterm getInst]
        }
    }
    if {$repeater eq "" || ![string match INV* [[$repeater getMaster] getName]]} {
        error "[$inst getName] is not driven by an inverter"
    }
    set source ""
    foreach iterm [[[$repeater findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    if {$source eq "" || ![string match u_hv_stage1* [$source getName]]} {
        error "the inverter before [$inst getName] is not driven by the first stage"
    }
    $repeater swapMaster [[ord::get_db] findMaster $hv_repeater_cell]
    set x [expr {$channel_x + ($bit % $hv_repeater_lanes) * $step}]
    set box [$inst getBBox]
    place_fixed repeater_rows $repeater $x [expr {([$box yMin] + [$box yMax]) / 2}]
    set_dont_touch [get_cells [$repeater getName]]
    [[$repeater findITerm A] getNet] setDoNotTouch 1
    [[$repeater findITerm Y] getNet] setDoNotTouch 1
    incr repeaters
}
if {$repeaters != [llength $flops]} {
    error "$repeaters header vector repeaters for [llength $flops] bits"
}
puts "$repeaters header vector repeaters fixed in the centre channel"
