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

# STRAPS
# The supply straps on a layer, as intervals across their run, widened by a clearance. Fill shapes
# that the grid generator adds between its vias are not straps.
proc strap_intervals {block layer clearance} {
    set intervals {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer || [$wire getWireShapeType] ne "STRIPE"} {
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

# PLAN
# The pins were frozen with the outline, so each is placed where the committed pin list puts it: side,
# layer and location on the die edge. The floorplan of release 1.0 spread each group of pin_groups
# evenly over the free tracks beside the macros it names, and the list holds where those pins were
# placed. It is read here rather than spread again, since the grid's fill shapes, which the spread
# kept clear of, move with the macros. Each pin must be in the list once, on its group's side and
# layer, on a track, and clear of the straps on its layer by two pitches.
set planned_side {}
foreach group $pin_groups {
    lassign $group side span_name bases
    foreach base $bases {
        dict set planned_side $base $side
    }
}
set plan {}
set handle [open $pin_plan]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
        continue
    }
    if {[llength $line] != 5} {
        error "pin list line not understood: $line"
    }
    lassign $line side layer x y name
    if {[dict exists $plan $name]} {
        error "$name is listed twice in $pin_plan"
    }
    dict set plan $name [list $side $layer $x $y]
}
close $handle

set problems {}
set blocked {}
dict for {base bits} $ports {
    foreach bit $bits {
        set name [lindex $bit 1]
        if {![dict exists $plan $name]} {
            lappend problems "$name is not in the list"
            continue
        }
        lassign [dict get $plan $name] side layer x y
        if {![dict exists $planned_side $base] || [dict get $planned_side $base] ne $side || $pin_layer($side) ne $layer} {
            lappend problems "$name is listed on the $side edge in $layer, against its group's plan"
            continue
        }
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set grid [$block findTrackGrid $tech_layer]
        set along [expr {round(($side in {north south} ? $x : $y) * $dbu)}]
        set tracks [expr {[$tech_layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
        if {$along ni $tracks} {
            lappend problems "$name at $x $y is off the $layer tracks"
        }
        if {![dict exists $blocked $layer]} {
            dict set blocked $layer [strap_intervals $block $layer [expr {2 * [$tech_layer getPitch]}]]
        }
        foreach interval [dict get $blocked $layer] {
            if {$along >= [lindex $interval 0] && $along <= [lindex $interval 1]} {
                lappend problems "$name at $x $y is within two pitches of a strap"
            }
        }
    }
}
if {[dict size $plan] != [llength [concat {*}[dict values $ports]]]} {
    lappend problems "the list holds [dict size $plan] pins, the block has [expr {[llength [concat {*}[dict values $ports]]]}]"
}
if {[llength $problems]} {
    error "pin list $pin_plan: [llength $problems] faults: [join [lrange $problems 0 4] {; }]"
}

# PLACEMENT
# Each location is on the die edge, and the pin is drawn inside it. The note for every such move is
# silenced. The order file is written back from the placed pins.
suppress_message PPL 70
dict for {name entry} $plan {
    lassign $entry side layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
set order_file [open $pnr_dir/pin_order.txt w]
dict for {name entry} $plan {
    lassign $entry side layer
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $side {
        north { set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [$die yMax]] }
        south { set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [$die yMin]] }
        west  { set location [list [$die xMin] [expr {([$box yMin] + [$box yMax]) / 2}]] }
        east  { set location [list [$die xMax] [expr {([$box yMin] + [$box yMax]) / 2}]] }
    }
    puts $order_file [format "%-5s %-3s %9.3f %9.3f %s" $side $layer \
                          [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $name]
}
close $order_file
puts "[dict size $plan] pins placed from $pin_plan"
