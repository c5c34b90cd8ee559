set revision [expr {[info exists ::env(PNR_REVISION)] ? $::env(PNR_REVISION) : ""}]
if {![info exists spare_groups($revision)]} {
    error "no spare group count for revision '$revision'"
}
set spare_group_count $spare_groups($revision)

# One pattern must pick out the spares and nothing else.
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[string match spare_* [$object getName]]} {
        error "[$object getName] is in the design before the spare cells"
    }
}

# HEADER VECTOR FENCES
set fences {}
foreach region [$block getRegions] {
    if {[string match u_hv_stage* [$region getName]]} {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $fences] != 2} {
    error "[llength $fences] header vector fences, expected 2"
}

proc in_fence {fences x y} {
    foreach fence $fences {
        lassign $fence x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# LOGIC AND FIXED CELLS
set logic {}
set fixed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst isFixed]} {
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    } elseif {![in_fence $fences [$box xCenter] [$box yCenter]]} {
        lappend logic [list [$box xCenter] [$box yCenter] $inst]
    }
}

# GROUPS
# Equal counts of logic cells, each set cut across the longer side of its spread, by the scan
# enable tree's location_groups.

# A set's mean can fall on a macro between two patches of logic, so each group is anchored on the
# logic cell nearest to the mean.
set anchors {}
foreach members [location_groups $logic $spare_group_count] {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 0}]] / double([llength $members])}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / double([llength $members])}]
    set nearest ""
    foreach item $members {
        lassign $item x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $x $y]
        }
    }
    lappend anchors [lrange $nearest 1 2]
}

# FREE SITES
# The movable cells are not legal yet, so a group goes on sites that no fixed cell and no fence
# holds. The legalizer then moves the logic around it.
set site [expr {round($site_width * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach fence $fences {
        lassign $fence x0 y0 x1 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend taken [list $x0 $x1]
        }
    }
    if {[dict exists $fixed [$box yMin]]} {
        lappend taken {*}[dict get $fixed [$box yMin]]
    }
    set spans {}
    set cursor [$box xMin]
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
        lassign $interval low high
        set end [expr {[$box xMin] + ([tcl::mathfunc::min $low [$box xMax]] - [$box xMin]) / $site * $site}]
        if {$end > $cursor} {
            lappend spans [list $cursor $end]
        }
        set high [expr {[$box xMin] + ([tcl::mathfunc::max $high [$box xMin]] - [$box xMin] + $site - 1) / $site * $site}]
        set cursor [expr {max($cursor, $high)}]
    }
    lappend rows [list [$box yMin] $row $spans]
}

set group_masters {}
set group_width 0
dict for {cell count} $spare_cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no spare cell $cell in the libraries"
    }
    for {set index 1} {$index <= $count} {incr index} {
        lappend group_masters $master
    }
    incr group_width [expr {$count * [$master getWidth]}]
}
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
    error "no tie cell $spare_tie_cell in the libraries"
}
incr group_width [$tie_master getWidth]
set tie_position [expr {[llength $group_masters] / 2}]
set group_masters [linsert $group_masters $tie_position $tie_master]

# SPARE GROUPS
# Each group lies in one row, in the free span nearest its anchor, with the tie cell amid its gates.
set spare_count 0
set spare_area 0
set group 0
foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y
    set want_x [expr {$anchor_x - $group_width / 2}]
    set want_y [expr {$anchor_y - round($row_height * $dbu) / 2}]
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] row_y row spans
        if {$best ne "" && abs($row_y - $want_y) >= [lindex $best 0]} {
            continue
        }
        set row_x [[$row getBBox] xMin]
        for {set span 0} {$span < [llength $spans]} {incr span} {
            lassign [lindex $spans $span] start end
            if {$end - $start < $group_width} {
                continue
            }
            set left [expr {$row_x + round(double($want_x - $row_x) / $site) * $site}]
            set left [expr {max($start, min($end - $group_width, $left))}]
            set cost [expr {abs($left - $want_x) + abs($row_y - $want_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $index $span $left]
            }
        }
    }
    if {$best eq ""} {
        error "no free span for spare group $group"
    }
    lassign $best cost index span left
    lassign [lindex $rows $index] row_y row spans

    set prefix spare_g[format %02d $group]
    set tie_net [odb::dbNet_create $block spare_tie_g[format %02d $group]]
    set counts {}
    set x $left
    foreach master $group_masters {
        if {$master eq $tie_master} {
            set name ${prefix}_tie
        } else {
            regsub {x\d.*$} [$master getName] {} kind
            set kind [string tolower $kind]
            dict incr counts $kind
            set name ${prefix}_${kind}_[dict get $counts $kind]
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
            if {$master eq $tie_master ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr x [$master getWidth]
        incr spare_count
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    }
    $tie_net setDoNotTouch 1

    lassign [lindex $spans $span] start end
    set pieces {}
    if {$left > $start} {
        lappend pieces [list $start $left]
    }
    if {$end > $left + $group_width} {
        lappend pieces [list [expr {$left + $group_width}] $end]
    }
    lset rows $index 2 [lreplace $spans $span $span {*}$pieces]
    incr group
}
global_connect
puts [format "spares: %d groups, %d cells, %.1f um2" $group $spare_count [expr {$spare_area / double($dbu) / $dbu}]]
