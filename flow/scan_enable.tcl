# SCAN ENABLE TREE
# scan_en reaches every scan flip-flop, about 8,500 pins. Left to the timing-driven placer and the
# repairs, its tree was 16 to 19 levels of small cells, 550 to 770 of them, which the routing stage
# then had to size up.
# It is built here instead, on the global placement: the pins are cut into as few groups of about
# equal size as the fanout allows, each cut across the longer side of its spread, each group gets a
# buffer at its centre, and the buffers are grouped the same way, up to one root beside the port.
# Setup repair at placement took some of these buffers out again, which left one driving 140 pins,
# so they are kept from the repairs.
set scan_enable_net [[$block findBTerm scan_en] getNet]

# The placer's tree is taken out first. The loads are scan enable pins (SE), which must sit behind an
# even number of its inverters, and it may hold only buffers, delay cells and inverters.
set pending [list [list $scan_enable_net 0]]
set tree_cells {}
set tree_loads {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            if {$inverted} {
                error "[$inst getName] takes scan_en inverted"
            }
            lappend tree_loads $iterm
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            lappend tree_cells $inst
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind in {INV CKINV})}]]
        } else {
            error "[$inst getName] ($master) stands between scan_en and its loads"
        }
    }
}
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $scan_enable_net
}
foreach inst $tree_cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
    }
}
puts "scan_en: [llength $tree_cells] cells of the placer's tree taken out"

# Splits {x y object} items into count groups of about equal size, cutting across the longer side.
# The spare cell groups use it too.
proc location_groups {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set first_count [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * $first_count / double($count))}]
    return [concat [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
                [location_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc scan_enable_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

set items {}
foreach iterm [$scan_enable_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set box [[$iterm getInst] getBBox]
    lappend items [list [$box xCenter] [$box yCenter] $iterm]
}
if {[llength $items] < $scan_enable_leaf_fanout} {
    error "scan_en reaches only [llength $items] pins"
}
set scan_enable_buffers {}
set limit $scan_enable_leaf_fanout
set master $scan_enable_leaf_cell
for {set level 1} {[llength $items] > 1} {incr level} {
    set next {}
    set index 0
    foreach group [location_groups $items [expr {int(ceil([llength $items] / double($limit)))}]] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        if {[llength $items] <= $limit} {
            set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
            lassign [list [$pin xCenter] [$pin yCenter]] x y
            set core [$block getCoreArea]
            set x [expr {max([$core xMin] + 1000, min([$core xMax] - 1000, $x))}]
            set y [expr {max([$core yMin] + 1000, min([$core yMax] - 1000, $y))}]
        }
        set buffer [scan_enable_buffer scan_enable_${level}_$index $master $x $y $scan_enable_net]
        lappend scan_enable_buffers $buffer
        set output [[$buffer findITerm Y] getNet]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $output
        }
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    set items $next
    set limit $scan_enable_upper_fanout
    set master $scan_enable_upper_cell
}
foreach buffer $scan_enable_buffers {
    $buffer setDoNotTouch 1
}
global_connect
puts "scan_en tree: [llength $scan_enable_buffers] buffers in [expr {$level - 1}] levels"
