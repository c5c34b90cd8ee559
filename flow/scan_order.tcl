set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CHAINS AS STITCHED
# Each chain is followed from its scan_in port through SI and lockup D pins. A lockup latch splits a
# chain into the parts of its two clocks.
# Repair after placement may have buffered a hop, so the search goes through buffers and inverters.
proc scan_load {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {[llength $found] > 1} {
            error "[$net getName] feeds [llength $found] scan inputs"
        }
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    return ""
}

proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc clock_port_of {net} {
    global clock_ports
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $clock_ports} {
                return [$bterm getName]
            }
        }
        set input ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
            }
        }
        if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no clock port behind [$net getName]"
}

proc hop {from to} {
    set a [$from getBBox]
    set b [$to getBBox]
    return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}

# The flops from the chain's end on, each the nearest to the one before, and the new end.
proc nearest_first {end flops} {
    set order {}
    while {[llength $flops]} {
        set best 0
        for {set index 1} {$index < [llength $flops]} {incr index} {
            if {[hop $end [lindex $flops $index]] < [hop $end [lindex $flops $best]]} {
                set best $index
            }
        }
        set end [lindex $flops $best]
        lappend order $end
        set flops [lreplace $flops $best $best]
    }
    return [list $order $end]
}

set wire_before 0
set wire_after 0
set leaf_changes_before 0
set leaf_changes_after 0
set total_flops 0
set chain_file [open $pnr_dir/3_cts_scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parts {}
    set part {}
    while {[set iterm [scan_load $net]] ne ""} {
        set inst [$iterm getInst]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend parts [list flops $part] [list lockup $inst]
            set part {}
            set net [[$inst findITerm Q] getNet]
        } else {
            lappend part $inst
            set net [[$inst findITerm QN] getNet]
        }
    }
    lappend parts [list flops $part]

    # ORDER BY CLOCK LEAF
    # Flops on one leaf net are clocked within a few picoseconds of each other, so a hop between them
    # needs no hold cell. Within each part the flops are gathered by leaf. The first and last flops
    # stay, so the ports and latches keep their nets. Each hop also loads a functional output, so the
    # next leaf is the one with a flop nearest to the chain's end so far, and each leaf's flops follow
    # nearest first. Leaves taken in the order in which they first appeared left hops of up to 177 um,
    # which put 33 fF on an AXI data register and cost the clock tree stage's repair 240 ps there.
    set lines {}
    set position 0
    set flop_count 0
    foreach entry $parts {
        lassign $entry kind part
        if {$kind eq "lockup"} {
            lappend lines [format "%5d %s %s %s Q" $position [$part getName] [[$part getMaster] getName] $domain]
            incr position
            continue
        }
        if {[llength $part] > 2} {
            set first [lindex $part 0]
            set last [lindex $part end]
            set groups [dict create [leaf_of $first] {}]
            foreach inst [lrange $part 1 end-1] {
                dict lappend groups [leaf_of $inst] $inst
            }
            set tail {}
            if {[dict exists $groups [leaf_of $last]] && [leaf_of $last] ne [leaf_of $first]} {
                set tail [dict get $groups [leaf_of $last]]
                dict unset groups [leaf_of $last]
            }
            set order [list $first]
            set end $first
            set leaves {}
            dict for {leaf members} $groups {
                if {[llength $members]} {
                    lappend leaves $leaf
                }
            }
            while {[llength $leaves]} {
                set best ""
                foreach leaf $leaves {
                    foreach inst [dict get $groups $leaf] {
                        set distance [hop $end $inst]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $leaf]
                        }
                    }
                }
                set leaf [lindex $best 1]
                set leaves [lsearch -all -inline -not -exact $leaves $leaf]
                lassign [nearest_first $end [dict get $groups $leaf]] members end
                lappend order {*}$members
            }
            if {[llength $tail]} {
                lappend order {*}[lindex [nearest_first $end $tail] 0]
            }
            lappend order $last
            for {set index 1} {$index < [llength $part]} {incr index} {
                incr wire_before [hop [lindex $part [expr {$index - 1}]] [lindex $part $index]]
                incr wire_after [hop [lindex $order [expr {$index - 1}]] [lindex $order $index]]
                if {[leaf_of [lindex $part [expr {$index - 1}]]] ne [leaf_of [lindex $part $index]]} {
                    incr leaf_changes_before
                }
                if {[leaf_of [lindex $order [expr {$index - 1}]]] ne [leaf_of [lindex $order $index]]} {
                    incr leaf_changes_after
                }
            }
            foreach inst [lrange $order 1 end] {
                [$inst findITerm SI] disconnect
            }
            for {set index 1} {$index < [llength $order]} {incr index} {
                set previous [lindex $order [expr {$index - 1}]]
                [[lindex $order $index] findITerm SI] connect [[$previous findITerm QN] getNet]
            }
            set part $order
        }
        foreach inst $part {
            set domain [clock_port_of [[$inst findITerm CLK] getNet]]
            lappend lines [format "%5d %s %s %s QN" $position [string map {\\ {}} [$inst getName]] \
                               [[$inst getMaster] getName] $domain]
            incr position
            incr flop_count
        }
    }
    incr total_flops $flop_count
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flop_count"
    foreach line $lines {
        puts $chain_file $line
    }
}
close $chain_file

# Buffers that served a hop that is gone drive nothing now.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
}

set listed 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr listed -1
    }
}
incr listed $total_flops
if {$listed != 0} {
    error "the chains hold $total_flops flops, but the design has [expr {$total_flops - $listed}]"
}
puts [format "scan order: %d leaf changes and %.0f um of hops, from %d and %.0f um; %d buffers of old hops removed" \
          $leaf_changes_after [expr {$wire_after / double($dbu)}] $leaf_changes_before \
          [expr {$wire_before / double($dbu)}] $removed]
