set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CLOCK DOMAINS
# A flop's clock is traced back through clock gates and buffers to its clock port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {net clock_ports} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $clock_ports} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {[dict exists $inputs CLK]} {
            set net [dict get $inputs CLK]
        } elseif {[dict size $inputs] == 1} {
            set net [lindex [dict values $inputs] 0]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
set domain_of_net {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $domain_of_net $clock_net]} {
        dict set domain_of_net $clock_net [clock_port $clock_net $clock_ports]
    }
    set domain [dict get $domain_of_net $clock_net]
    if {$domain eq ""} {
        error "no clock port found behind [$inst getName]"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
}
if {[llength $flops] < $scan_chains} {
    error "[llength $flops] scan flops for $scan_chains chains"
}

# ORDER
# The chains take the flops in strips from west to east, equal in count to within one. Each chain
# runs north through the western half of its flops and back south through the eastern half, in
# bands of ten rows, so that it starts and ends near the scan ports on the south edge. The axi_clk
# flops come last, behind a lockup latch.
set band [expr {10 * round($row_height * $dbu)}]

proc out_and_back {members band} {
    set by_x [lsort -integer -index 1 $members]
    set half [expr {[llength $by_x] / 2}]
    set north {}
    set south {}
    foreach member [lrange $by_x 0 [expr {$half - 1}]] {
        lassign $member inst x y
        set row [expr {$y / $band}]
        lappend north [list $row [expr {$row % 2 ? -$x : $x}] $member]
    }
    foreach member [lrange $by_x $half end] {
        lassign $member inst x y
        set row [expr {$y / $band}]
        lappend south [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $member]
    }
    set path {}
    foreach leg [list $north $south] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $leg]] {
            lappend path [lindex $entry 2]
        }
    }
    return $path
}

set sorted [lsort -integer -index 1 $flops]
set total [llength $sorted]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set strip [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
    set by_domain {}
    foreach member $strip {
        dict lappend by_domain [lindex $member 3] $member
    }
    set path {}
    foreach domain $clock_ports {
        if {[dict exists $by_domain $domain]} {
            lappend path [list $domain [out_and_back [dict get $by_domain $domain] $band]]
        }
    }
    lappend chains $path
}

# STITCH
# Each SI takes the previous stage's QN, so every flop inverts the shifted data. The lockup latch
# holds the last clk flop's output through the high phase of the clock. The chain list gives, for
# each chain in shift order, the position, instance (as in the netlist, without escapes), cell,
# clock and the output pin that feeds the next stage.
proc output_net {block inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster $lockup_cell]
set chain_file [open $pnr_dir/scan_chains.txt w]
set lockups 0
set wire 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    set previous_box [$in_port getBBox]
    set previous_clock ""
    set position 0
    set flop_count 0
    set lines {}
    foreach part [lindex $chains $chain] {
        lassign $part domain members
        foreach member $members {
            set inst [lindex $member 0]
            if {$previous_clock ne "" && $previous_clock ne $domain} {
                set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
                [$lockup findITerm D] connect $net
                [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                $lockup setLocation {*}[$previous_inst getLocation]
                $lockup setPlacementStatus PLACED
                set net [output_net $block $lockup Q scan_lockup_${chain}_q]
                lappend lines [format "%5d %s %s %s Q" $position [$lockup getName] $lockup_cell $previous_clock]
                incr position
                incr lockups
            }
            [$inst findITerm SI] connect $net
            set box [$inst getBBox]
            incr wire [expr {abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])}]
            set previous_box $box
            lappend lines [format "%5d %s %s %s QN" $position [string map {\\ {}} [$inst getName]] \
                               [[$inst getMaster] getName] $domain]
            incr position
            incr flop_count
            set net [output_net $block $inst QN scan_chain_${chain}_$position]
            set previous_inst $inst
            set previous_clock $domain
        }
    }

    # The RTL ties scan_out low, through a port buffer or straight from a tie cell. A port buffer is
    # moved beside the last flop, so that the long wire to the pin hangs on the buffer and not on a
    # functional QN net.
    set out_net [$out_port getNet]
    set driver [driver_of $out_net]
    if {$driver eq ""} {
        error "scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[string match TIE* [[$driver_inst getMaster] getName]]} {
        $out_port disconnect
        $out_port connect $net
    } else {
        set buffer_input [$driver_inst findITerm A]
        set tie [expr {$buffer_input eq "NULL" ? "" : [driver_of [$buffer_input getNet]]}]
        if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$driver_inst getName], not by a tie cell"
        }
        $buffer_input disconnect
        $buffer_input connect $net
        $driver_inst setLocation {*}[$previous_inst getLocation]
        $driver_inst setPlacementStatus PLACED
    }
    incr wire [expr {abs([[$out_port getBBox] xMin] - [$previous_box xMin]) + abs([[$out_port getBBox] yMin] - [$previous_box yMin])}]

    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flop_count"
    foreach line $lines {
        puts $chain_file $line
    }
    puts "chain $chain: $flop_count flops"
}
close $chain_file

# Tie cells left without a load go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}
global_connect
puts [format "%d flops in %d chains, %d lockup latches, %.0f um of chain wire" $total $scan_chains $lockups \
          [expr {$wire / double($dbu)}]]
