set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# PORTS BY NAME
# Bus bits are gathered under their base name.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend ports $base [list $bit $name]
    } else {
        dict lappend ports $name [list 0 $name]
    }
}

# SPANS
# A span is the stretch of edge over the macros that it names, or the whole core edge.
proc macro_span {block patterns} {
    set lo ""
    set hi ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                set box [$inst getBBox]
                set lo [expr {$lo eq "" ? [$box xMin] : min($lo, [$box xMin])}]
                set hi [expr {$hi eq "" ? [$box xMax] : max($hi, [$box xMax])}]
            }
        }
    }
    if {$lo eq ""} {
        error "no macro matches $patterns"
    }
    return [list $lo $hi]
}

set spans {}
dict for {span_name patterns} $pin_spans {
    dict set spans $span_name [macro_span $block $patterns]
}

# BLOCKED TRACKS
# Pins keep clear of the supply straps on their layer, so that each pin's first wire runs straight in.
proc strap_intervals {block layer clearance} {
    set intervals {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                    continue
                }
                if {[[$wire getTechLayer] getDirection] eq "VERTICAL"} {
                    dict set intervals [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]] 1
                } else {
                    dict set intervals [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]] 1
                }
            }
        }
    }
    return [dict keys $intervals]
}

# SLOTS
# Spreads count pins evenly over the free tracks of lo..hi.
proc edge_slots {block layer lo hi count} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set clearance [expr {2 * [$tech_layer getPitch]}]
    set blocked [strap_intervals $block $layer $clearance]
    set free {}
    foreach track $tracks {
        if {$track < $lo || $track > $hi} {
            continue
        }
        set ok 1
        foreach interval $blocked {
            if {$track >= [lindex $interval 0] && $track <= [lindex $interval 1]} {
                set ok 0
                break
            }
        }
        if {$ok} {
            lappend free $track
        }
    }
    if {[llength $free] < 2 * $count} {
        error "$count pins need twice as many free $layer tracks between $lo and $hi, found [llength $free]"
    }
    set slots {}
    for {set index 0} {$index < $count} {incr index} {
        set pick [expr {$count == 1 ? [llength $free] / 2 : round($index * ([llength $free] - 1) / double($count - 1))}]
        lappend slots [lindex $free $pick]
    }
    return $slots
}

# PLACEMENT
# Each location is given on the die edge, and the pin is drawn inside it. The note for every such move
# is silenced.
suppress_message PPL 70
set order_file [open $pnr_dir/pin_order.txt w]
set placed [dict create]
foreach group $pin_groups {
    lassign $group side span_name bases
    set names {}
    foreach base $bases {
        if {![dict exists $ports $base]} {
            error "no port $base"
        }
        foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
            lappend names [lindex $bit 1]
        }
    }

    set layer $pin_layer($side)
    if {$span_name eq "core"} {
        if {$side in {north south}} {
            set span [list [$core xMin] [$core xMax]]
        } else {
            set span [list [$core yMin] [$core yMax]]
        }
    } else {
        set span [dict get $spans $span_name]
    }
    set slots [edge_slots $block $layer {*}$span [llength $names]]

    foreach name $names slot $slots {
        switch $side {
            north { set location [list $slot [$die yMax]] }
            south { set location [list $slot [$die yMin]] }
            west  { set location [list [$die xMin] $slot] }
            east  { set location [list [$die xMax] $slot] }
        }
        set microns [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
        place_pin -pin_name $name -layer $layer -location $microns -force_to_die_boundary
        puts $order_file [format "%-5s %-3s %9.3f %9.3f %s" $side $layer {*}$microns $name]
        dict set placed $name 1
    }
}
close $order_file

# Every signal port needs a planned place.
set missing {}
dict for {base bits} $ports {
    foreach bit $bits {
        if {![dict exists $placed [lindex $bit 1]]} {
            lappend missing [lindex $bit 1]
        }
    }
}
if {[llength $missing]} {
    error "ports without a planned side: [lrange $missing 0 9]"
}
puts "[dict size $placed] pins placed"
