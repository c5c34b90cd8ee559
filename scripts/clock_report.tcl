# LIMITS
# Arrivals are at SS, at the rising edge, midway between the early and late derates.
set max_insertion_ps 400        ;# setup loses about a tenth of an unshared tree to the 5% early and late derates
set max_skew_ps 60              ;# over about twice the fastest scan clock-to-QN (34 ps at FF), many shift hops need hold buffers
set column_pattern {^u_hv_stage[12][./]}   ;# header vector columns, set against the mean on purpose
set min_macro_lead_ps 50        ;# the macros' 50 ps input hold is taken from the tree, not from buffers on 968 inputs
set max_clock_offset_ps 20      ;# the trees may add no more between clk and axi_clk than the port skew the SDC allows

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(CLOCK_LAYOUT)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

foreach file [concat [list $layout $sdc] $liberty_files [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file exists $file]} {
        puts "FAIL  inputs: $file is missing"
        exit 1
    }
}

# DESIGN
foreach lib $liberty_files {
    read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
}
read_sdc $sdc
source $platform_dir/setRC.tcl
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Timing is updated here on purpose. OpenROAD crashes when an arrival property is read before that.
report_worst_slack -max -digits 1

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

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "no clock arrival at [get_full_name $pin] ($value)"
        }
    }
    return [expr {($late + $early) / 2.0}]
}

proc ps {value} {
    return [format %.1f $value]
}

# SINKS
# Registers are flip-flops and latches. The macros are registers to the timer too, but their clock is
# set early on purpose, so they are judged apart.
set block [ord::get_db_block]
set macro_pins {}
set register_pins {}
set db_name {}
foreach clock_name $clock_ports {
    set clock [get_clocks $clock_name]
    if {$clock eq ""} {
        puts "FAIL  inputs: $sdc defines no clock $clock_name"
        exit 1
    }
    dict set register_pins $clock_name {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set db_name $pin [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins $pin
        } else {
            dict lappend register_pins $clock_name $pin
        }
    }
}

# TREE
# A built tree drives the registers from buffers, so the clock port's own net reaches none.
foreach clock_name $clock_ports {
    set port_net [[$block findBTerm $clock_name] getNet]
    set on_port {}
    foreach iterm [$port_net getITerms] {
        dict set on_port [[$iterm getInst] getName] 1
    }
    set direct 0
    foreach pin [dict get $register_pins $clock_name] {
        if {[dict exists $on_port [dict get $db_name $pin]]} {
            incr direct
        }
    }
    verdict tree_$clock_name [expr {$direct == 0}] "$direct registers on the port net [$port_net getName]"
}

# INSERTION AND SKEW
set summary {}
puts ""
puts [format "%-8s %9s %9s %9s %9s %9s" clock registers min_ps mean_ps max_ps skew_ps]
foreach clock_name $clock_ports {
    set pins [dict get $register_pins $clock_name]
    if {[llength $pins] == 0} {
        puts "FAIL  inputs: no registers on $clock_name"
        exit 1
    }
    set low {}
    set high {}
    set tree_low {}
    set tree_high {}
    set total 0.0
    set columns {}
    foreach pin $pins {
        set value [arrival $pin]
        set total [expr {$total + $value}]
        if {$low eq "" || $value < [lindex $low 0]} {
            set low [list $value $pin]
        }
        if {$high eq "" || $value > [lindex $high 0]} {
            set high [list $value $pin]
        }
        if {[regexp $column_pattern [dict get $db_name $pin]]} {
            dict lappend columns [string range [dict get $db_name $pin] 0 10] $value
            continue
        }
        if {$tree_low eq "" || $value < [lindex $tree_low 0]} {
            set tree_low [list $value $pin]
        }
        if {$tree_high eq "" || $value > [lindex $tree_high 0]} {
            set tree_high [list $value $pin]
        }
    }
    set mean [expr {$total / [llength $pins]}]
    dict set summary $clock_name [list [lindex $low 0] $mean [lindex $high 0] [lindex $tree_low 0] [lindex $tree_high 0]]
    puts [format "%-8s %9d %9s %9s %9s %9s" $clock_name [llength $pins] [ps [lindex $low 0]] [ps $mean] \
              [ps [lindex $high 0]] [ps [expr {[lindex $tree_high 0] - [lindex $tree_low 0]}]]]
    puts "         earliest [get_full_name [lindex $low 1]], latest [get_full_name [lindex $high 1]]"
    if {[dict size $columns]} {
        puts "         tree registers from [get_full_name [lindex $tree_low 1]] to [get_full_name [lindex $tree_high 1]]"
        foreach {column values} $columns {
            set sum 0.0
            foreach value $values {
                set sum [expr {$sum + $value}]
            }
            puts [format "         %s column: %d registers, mean %s ps, %s ps against the mean, from %s to %s ps" \
                      $column [llength $values] [ps [expr {$sum / [llength $values]}]] \
                      [ps [expr {$sum / [llength $values] - $mean}]] \
                      [ps [expr {[tcl::mathfunc::min {*}$values] - $mean}]] [ps [expr {[tcl::mathfunc::max {*}$values] - $mean}]]]
        }
    }
}
puts ""

# The header vector columns hang on branches of their own, set early and late against the mean for
# their ports, so the skew limit covers the tree's registers, and sign-off's port check bounds the
# columns.
foreach clock_name $clock_ports {
    lassign [dict get $summary $clock_name] low mean high tree_low tree_high
    verdict insertion_$clock_name [expr {$high <= $max_insertion_ps}] \
        "latest register at [ps $high] ps, limit $max_insertion_ps ps"
    verdict skew_$clock_name [expr {$tree_high - $tree_low <= $max_skew_ps}] \
        "[ps [expr {$tree_high - $tree_low}]] ps over the tree's registers, limit $max_skew_ps ps"
}

# BETWEEN THE CLOCKS
lassign [dict get $summary clk] clk_low clk_mean clk_high
lassign [dict get $summary axi_clk] axi_low axi_mean axi_high
set offset [expr {$axi_mean - $clk_mean}]
puts [format "axi_clk minus clk at the registers: mean %s ps, extremes %s to %s ps" [ps $offset] \
          [ps [expr {$axi_low - $clk_high}]] [ps [expr {$axi_high - $clk_low}]]]
verdict clock_offset [expr {abs($offset) <= $max_clock_offset_ps}] \
    "mean arrivals [ps $offset] ps apart, limit $max_clock_offset_ps ps either way"

# MACROS
# Each macro is compared with the earliest register that starts a path into one of its inputs.
puts ""
puts [format "%-34s %9s %11s %9s %9s" macro clock_ps registers first_ps lead_ps]
if {[llength $macro_pins] == 0} {
    verdict macros 0 "no macro clock pins found"
}
set short {}
foreach clock_pin $macro_pins {
    set macro [get_cells -of_objects $clock_pin]
    set macro_arrival [arrival $clock_pin]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set first ""
    set feeding 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_register_clock] || [lsearch -exact $macro_pins $start] >= 0} {
            continue
        }
        incr feeding
        set value [arrival $start]
        if {$first eq "" || $value < $first} {
            set first $value
        }
    }
    if {$feeding == 0} {
        verdict macro_[get_full_name $macro] 0 "no register feeds its inputs"
        continue
    }
    set lead [expr {$first - $macro_arrival}]
    puts [format "%-34s %9s %11d %9s %9s" [get_full_name $macro] [ps $macro_arrival] $feeding [ps $first] [ps $lead]]
    if {$lead < $min_macro_lead_ps} {
        lappend short "[get_full_name $macro] [ps $lead]"
    }
}
puts ""
verdict macro_lead [expr {[llength $short] == 0}] \
    [expr {[llength $short] ? "[llength $short] macros lead their first register by less than $min_macro_lead_ps ps:\
        [join [lrange $short 0 3] {, }]" : "every macro leads its registers by $min_macro_lead_ps ps or more"}]

puts "clock report on $layout, parasitics $parasitics"
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
