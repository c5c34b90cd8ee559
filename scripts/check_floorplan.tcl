source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(CHECK_LAYOUT)
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "routed"}]
if {$stage ni {placed routed}} {
    error "no stage $stage"
}
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]

# LAYOUT
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

# PLACEMENT
# A global placement is not legal yet. It is judged as the legalizer leaves it, on a copy in memory.
set legalized ""
if {[catch {check_placement}]} {
    set legalized " after legalizing a copy"
    if {[catch {detailed_placement; check_placement} message]} {
        verdict placement 0 "not legal$legalized ($message)"
    } else {
        verdict placement 1 "legal$legalized"
    }
} else {
    verdict placement 1 "legal as placed"
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# UTILIZATION
# Standard cells and taps over the rows, less any hard placement blockage that covers them.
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
set cell_area 0.0
set cells 0
set spares {}
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
        incr cells
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
        set spare_area [expr {$spare_area + $area}]
    }
}
# A placed layout is held to the band less what the later stages add.
set floor [expr {$utilization_target($revision) - $utilization_tolerance}]
set ceiling [expr {min($utilization_target($revision) + $utilization_tolerance, $utilization_ceiling($revision))}]
if {$stage eq "placed"} {
    set floor [expr {$floor - $utilization_growth}]
    set ceiling [expr {$ceiling - $utilization_growth}]
}
if {$row_area <= 0} {
    verdict utilization 0 "no rows"
} else {
    set utilization [expr {$cell_area / $row_area}]
    verdict utilization [expr {$utilization >= $floor && $utilization <= $ceiling}] \
        [format "%.2f%% of %.0f um2 of rows (%s %s band %.1f%% to %.1f%%), %d cells, %d without spares, %d spares of %.1f um2" \
             [expr {100 * $utilization}] [expr {$row_area / $dbu / $dbu}] $revision $stage [expr {100 * $floor}] \
             [expr {100 * $ceiling}] $cells [expr {$cells - [llength $spares]}] [llength $spares] \
             [expr {$spare_area / $dbu / $dbu}]]
}

# SPARE CELLS
# The revision's number of groups, each with the planned gates and one tie cell, fixed and kept from
# the repairs, outside the header vector fences. Every gate input hangs on its own group's tie net,
# and no output drives anything. A DEF holds no dont_touch, so that is judged on a database only.
set problems {}
set group_cells [expr {1 + [tcl::mathop::+ {*}[dict values $spare_cells]]}]
set expected [expr {$spare_groups($revision) * $group_cells}]
if {[llength $spares] != $expected} {
    lappend problems "[llength $spares] spare cells, planned $expected in $spare_groups($revision) groups"
}
set fences {}
foreach region [$block getRegions] {
    if {[string match u_hv_stage* [$region getName]]} {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![llength $fences]} {
    lappend problems "no header vector fences to judge against"
}
set groups {}
foreach inst $spares {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_g(\d+)_} $name -> group]} {
        lappend problems "$name is not in a spare group"
        continue
    }
    dict lappend groups $group $master
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[file extension $layout] eq ".odb" && ![$inst isDoNotTouch]} {
        lappend problems "$name is not dont_touch"
    }
    set box [$inst getBBox]
    foreach fence $fences {
        lassign $fence x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend problems "$name stands in a header vector fence"
        }
    }
    set tie_net "spare_tie_g$group"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$master eq $spare_tie_cell && [$iterm isOutputSignal]} {
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                lappend problems "$name does not drive $tie_net"
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ne $tie_net} {
                lappend problems "$name/[[$iterm getMTerm] getName] is not on $tie_net"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend problems "$name/[[$iterm getMTerm] getName] drives [$net getName]"
        }
    }
}
set planned [list $spare_tie_cell]
dict for {cell count} $spare_cells {
    lappend planned {*}[lrepeat $count $cell]
}
dict for {group masters} $groups {
    if {[lsort $masters] ne [lsort $planned]} {
        lappend problems "group $group holds [llength $masters] cells, not the planned set"
    }
}
foreach net [$block getNets] {
    if {![string match spare_tie_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} {
            lappend problems "[$net getName] reaches [[$iterm getInst] getName]"
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend problems "[$net getName] reaches a port"
    }
}
verdict spares [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[dict size $groups] groups of $group_cells cells, [llength $spares] in all, [format %.1f [expr {$spare_area / $dbu / $dbu}]] um2, fixed and tied off"}]

# MACROS
# Columns west to east, each with its planned banks and orientation. A column that faces the next
# across a pin channel leaves at least two halos between them, and abutted backs leave under a site.
set columns {}
foreach inst $macros {
    set x [[$inst getBBox] xMin]
    dict lappend columns $x $inst
}
set column_x [lsort -integer [dict keys $columns]]
set site [expr {round($site_width * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set problems {}
if {[llength $column_x] != [llength $macro_columns]} {
    lappend problems "[llength $column_x] columns, planned [llength $macro_columns]"
}
foreach spec $macro_columns x $column_x {
    if {$spec eq "" || $x eq ""} {
        continue
    }
    lassign $spec table lane bank orient
    foreach inst [dict get $columns $x] {
        set name [$inst getName]
        if {![regexp $macro_pattern($table) $name -> inst_lane inst_bank] || $inst_lane != $lane ||
            ($bank ne "*" && $inst_bank != $bank)} {
            lappend problems "$name stands where $table lane $lane bank $bank is planned"
        }
        set orientation [expr {[$inst getOrient] eq "MY" ? "FN" : [$inst getOrient] eq "R0" ? "N" : [$inst getOrient]}]
        if {$orientation ne $orient} {
            lappend problems "$name is $orientation, planned $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
    }
}
for {set index 1} {$index < [llength $column_x]} {incr index} {
    set west [lindex [dict get $columns [lindex $column_x [expr {$index - 1}]]] 0]
    set east [lindex [dict get $columns [lindex $column_x $index]] 0]
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
    if {$facing && $gap < 2 * $halo} {
        lappend problems "channel of [microns $gap] um east of [$west getName]"
    }
    set back_spacing [expr {round($macro_back_spacing * $dbu)}]
    if {!$facing && (($gap > 0 && $gap < $back_spacing) || $gap >= $back_spacing + $site)} {
        lappend problems "backs [microns $gap] um apart east of [$west getName]"
    }
}
set track [expr {round(0.048 * $dbu)}]
set macro_row_y [expr {[$core yMin] + round($macro_south_band * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $track} {
        lappend problems "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) is off the site and M4 track grid"
    }
}
foreach x $column_x {
    set bottom [tcl::mathfunc::min {*}[lmap inst [dict get $columns $x] {[$inst getBBox] yMin}]]
    if {$bottom != $macro_row_y} {
        lappend problems "column at [microns $x] um starts at [microns $bottom] um, planned [microns $macro_row_y]"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend problems "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
verdict macros [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $macros] macros in [llength $column_x] columns as planned"}]

# KEEP-OUTS
# Every macro carries its halo, and no row and no standard cell reaches into it.
set problems {}
set keep_outs {}
foreach inst $macros {
    set halo_box [$inst getHalo]
    if {$halo_box eq "NULL"} {
        lappend problems "[$inst getName] has no halo"
        continue
    }
    foreach side {xMin yMin xMax yMax} {
        if {[$halo_box $side] < $halo} {
            lappend problems "[$inst getName] halo [microns [$halo_box $side]] um on $side"
        }
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    lappend keep_outs [list $x0 $y0 $x1 $y1 [$inst getName]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            lappend problems "row [$row getName] inside the keep-out of [$inst getName]"
            break
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x0 y0 x1 y1 macro_name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {[incr intruders] <= 3} {
                lappend problems "[$inst getName] inside the keep-out of $macro_name"
            }
            break
        }
    }
}
if {$intruders > 3} {
    lappend problems "[expr {$intruders - 3}] more cells inside keep-outs"
}
verdict keep-outs [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$macro_halo um halos clear of rows and cells on [llength $macros] macros$legalized"}]

# PINS
# Each port on its planned edge and layer, at the place that the committed pin list, frozen with the
# outline, gives it.
set frozen {}
set handle [open $pin_plan]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
        lassign $line side layer x y name
        dict set frozen $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
}
close $handle

set planned {}
foreach group $pin_groups {
    lassign $group side span_name bases
    foreach base $bases {
        dict set planned $base [list $side $span_name]
    }
}
set problems {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    regsub {\[\d+\]$} $name {} base
    if {![dict exists $planned $base]} {
        lappend problems "$name has no planned side"
        continue
    }
    lassign [dict get $planned $base] side
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend problems "$name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $side {
                north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}] }
                south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}] }
                west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
                east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
            }
            set listed ""
            if {[dict exists $frozen $name]} {
                set listed [lindex [dict get $frozen $name] [expr {$side in {north south} ? 0 : 1}]]
            }
            if {!$on_edge} {
                lappend problems "$name is not on the $side edge"
            } elseif {$along != $listed} {
                lappend problems "$name at [microns $along] um is not where the pin list puts it"
            } elseif {$layer ne $pin_layer($side)} {
                lappend problems "$name is on $layer, planned $pin_layer($side)"
            }
        }
    }
    incr checked
}
verdict pins [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 4] {; }]" : "$checked ports on their planned edges, at their places in the pin list"}]

# SCAN CHAINS
# Traced through the netlist from each scan_in to its scan_out. A chain continues at the one SI pin,
# or lockup latch D pin, that its last stage drives.
proc clock_port {net} {
    global clock_ports
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $clock_ports} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inputs {}
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    dict set inputs [[$input getMTerm] getName] [$input getNet]
                }
            }
            if {[dict exists $inputs CLK]} {
                set next [dict get $inputs CLK]
            } elseif {[dict size $inputs] == 1} {
                set next [lindex [dict values $inputs] 0]
            }
        }
        set net $next
    }
    return ""
}

# Repairs may put buffers, hold delay cells or pairs of inverters into a chain. Each net is followed
# through BUF, HB and INV cells, every branch searched, and only nets reached through an even number
# of inverters count.
proc buffered_nets {net} {
    set reached [dict create $net 0]
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            set parity [dict get $reached $current]
            foreach iterm [$current getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                set repeater [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}]
                if {[[$iterm getMTerm] getName] ne "A" || !$repeater} {
                    continue
                }
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL" && ![dict exists $reached $output]} {
                    dict set reached $output [expr {[string match INV* $master] ? 1 - $parity : $parity}]
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    set nets {}
    dict for {reached_net parity} $reached {
        if {!$parity} {
            lappend nets $reached_net
        }
    }
    return $nets
}

# Repairs may resize a lockup latch, so any drive strength of its cell counts.
set lockup_pattern "[lindex [split $lockup_cell x] 0]x*"

proc scan_sink {net} {
    global lockup_pattern
    set sinks {}
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* [$master getName]] && $pin eq "SI") ||
                ([string match $lockup_pattern [$master getName]] && $pin eq "D")} {
                lappend sinks [$iterm getInst]
            }
        }
    }
    return $sinks
}

proc reaches_port {net port} {
    foreach reached [buffered_nets $net] {
        foreach bterm [$reached getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
    }
    return 0
}

set all_flops {}
set unswapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        dict set all_flops [$inst getName] 0
    } elseif {[string match DFF* $name]} {
        incr unswapped
    }
}

set problems {}
set lengths {}
set traced {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] drives nothing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set order {}
    set count 0
    set previous_clock ""
    set previous_was_lockup 0
    while 1 {
        set sinks [scan_sink $net]
        if {[llength $sinks] == 0} {
            break
        }
        if {[llength $sinks] > 1} {
            lappend problems "chain $chain forks at [$net getName]"
            break
        }
        set inst [lindex $sinks 0]
        if {[string match $lockup_pattern [[$inst getMaster] getName]]} {
            incr lockups
            set previous_was_lockup 1
            lappend order [string map {\\ {}} [$inst getName]]
            set net [[$inst findITerm Q] getNet]
        } else {
            set name [$inst getName]
            if {![dict exists $all_flops $name]} {
                lappend problems "chain $chain reaches $name, which is no scan flop of the design"
                break
            }
            if {[dict get $all_flops $name]} {
                lappend problems "$name sits in two chains"
                break
            }
            dict set all_flops $name 1
            set clock [clock_port [[$inst findITerm CLK] getNet]]
            if {$previous_clock ne "" && $clock ne $previous_clock && !$previous_was_lockup} {
                lappend problems "chain $chain passes from $previous_clock to $clock at $name without a lockup latch"
            }
            set previous_clock $clock
            set previous_was_lockup 0
            lappend order [string map {\\ {}} $name]
            incr count
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        lappend problems "chain $chain stops after $count flops, short of scan_out\[$chain\]"
    }
    lappend lengths $count
    lappend traced $order
}
set left_out 0
dict for {name seen} $all_flops {
    if {!$seen} {
        incr left_out
    }
}
if {$left_out} {
    lappend problems "$left_out scan flops in no chain"
}
if {$unswapped} {
    lappend problems "$unswapped flip-flops without scan"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
    lappend problems "lengths $shortest to $longest"
}

# The chain list that the shift simulation reads must hold the same cells in the same order.
if {$chain_file eq "" || ![file readable $chain_file]} {
    lappend problems "no chain list to compare"
} else {
    set listed {}
    set current ""
    set unread 0
    set handle [open $chain_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) \S+ \S+ \d+$} $line -> number]} {
            set current $number
            dict set listed $current {}
        } elseif {$current ne "" && [regexp {^\s*\d+ (\S+) \S+ \S+ (Q|QN)$} $line -> name]} {
            dict lappend listed $current $name
        } else {
            incr unread
        }
    }
    close $handle
    if {$unread} {
        lappend problems "$unread lines of [file tail $chain_file] not understood"
    }
    if {[dict size $listed] != $scan_chains} {
        lappend problems "[file tail $chain_file] lists [dict size $listed] chains"
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {![dict exists $listed $chain] || [dict get $listed $chain] ne [lindex $traced $chain]} {
            lappend problems "chain $chain differs from [file tail $chain_file]"
        }
    }
}
verdict scan [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[dict size $all_flops] flops in $scan_chains chains of $shortest to $longest, $lockups lockup latches"}]

# ROUTING LAYERS
# Signals stay within M1 to M7. The layer range is kept in the database, not in a DEF.
set problems {}
lassign [split $signal_layers -] low_name high_name
set low [[$tech findLayer $low_name] getRoutingLevel]
set high [[$tech findLayer $high_name] getRoutingLevel]
set m1 [[$tech findLayer M1] getRoutingLevel]
set m7 [[$tech findLayer M7] getRoutingLevel]
if {$low < $m1 || $high != $m7} {
    lappend problems "settings give $signal_layers"
}
if {[file extension $layout] eq ".odb"} {
    set stored_low [$block getMinRoutingLayer]
    set stored_high [$block getMaxRoutingLayer]
    if {$stored_low != $low || $stored_high != $high} {
        lappend problems "database holds levels $stored_low to $stored_high"
    }
    set source "database and settings"
} else {
    set source "settings and pins (a DEF holds no layer range)"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $m7} {
                lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            incr routed
            if {[[$box getTechLayer] getRoutingLevel] > $m7} {
                lappend problems "[$net getName] has a special wire on [[$box getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
            incr routed
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $m7} {
                lappend problems "[$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}
verdict layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals on $signal_layers, from the $source, $routed routed shapes"}]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
