# INPUTS
set root [file dirname [file dirname [file normalize [info script]]]]
set view_dir [expr {[info exists ::env(LIBERTY_VIEW_DIR)] ? $::env(LIBERTY_VIEW_DIR) : ""}]
set corner [expr {[info exists ::env(LIBERTY_CORNER)] ? $::env(LIBERTY_CORNER) : "SS"}]
set grade [expr {[info exists ::env(LIBERTY_GRADE)] ? $::env(LIBERTY_GRADE) : 1060}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : ""}]
if {$view_dir eq "" || $flow_home eq ""} {
    puts "FAIL  inputs: LIBERTY_VIEW_DIR and FLOW_HOME must both be set"
    exit 1
}

set view_lib $view_dir/lfib_$corner.lib
set cell_lib $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
set wrapper $root/tests/cases/lfib_wrapper.v
# Periods and outside delays in ps at each grade, the latter as in constraints/func.sdc.
set grades {
    1060 {period 943 req 380 port 470 hv 510 axi 940}
    1120 {period 893 req 359.9 port 445.2 hv 483.1 axi 890.4}
}
if {![dict exists $grades $grade]} {
    puts "FAIL  inputs: no grade $grade"
    exit 1
}
set budget [dict get $grades $grade]
set period [dict get $budget period]

foreach file [list $view_lib $cell_lib $wrapper] {
    if {![file isfile $file]} {
        puts "FAIL  inputs: $file is missing"
        exit 1
    }
}

# DESIGN
# The kit's buffers come first, for the driving cell and the time unit (ps).
read_liberty $cell_lib
read_liberty $view_lib
read_verilog $wrapper
link_design lfib_wrapper
set block [get_cells u_lfib]
if {[get_property $block ref_name] ne "lfib"} {
    puts "FAIL  inputs: u_lfib is not linked to the lfib cell of $view_lib"
    exit 1
}

# ARCS
set through {}
foreach edge [concat {*}[get_timing_edges -of_objects $block]] {
    if {[$edge role] eq "combinational"} {
        dict set through "[get_name [$edge from_pin]] > [get_name [$edge to_pin]]" 1
    }
}
puts "combinational arcs in lfib_$corner.lib: [expr {[dict size $through] ? [join [dict keys $through] {, }] : "none"}]"

# VIEW LATENCY
# The port budgets count from the mean clock arrival at the registers, which the view does not give.
# Latency is counted from its latest sink, because on clk its earliest sink is an SRAM macro, clocked well
# ahead of the registers on purpose. The timer reports internal latency only for a primary clock,
# so both clocks are primary while it is read.
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $period}] [get_ports axi_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk axi_clk}]
set_propagated_clock [all_clocks]
with_output_to_variable text { report_clock_latency -include_internal_latency -digits 3 }
foreach clock {clk axi_clk} {
    set pattern "Clock $clock\nrise -> rise\n\[^\n\]*\n\[^\n\]*\n(?:\[^\n\]*network latency\[^\n\]*\n)+\\s*(\\S+)\\s+(\\S+) internal clock latency\n\[^\n\]*\n\\s*(\\S+)\\s+(\\S+) latency"
    if {![regexp $pattern $text -> internal_min internal_max total_min total_max]} {
        puts "FAIL  latency: the view gives no internal latency for $clock"
        exit 1
    }
    set latency($clock) $total_max
    puts [format "latency %-8s earliest sink %7.1f ps, latest %7.1f ps, budgets count from %7.1f ps" \
              $clock $total_min $total_max $total_max]
}
delete_clock [all_clocks]

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 48 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# The view holds underated delays, so the block's derates apply to its arcs as to any cell.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# PORT BUDGETS
# Group, direction, clock, outside delay in ps and ports, as in constraints/func.sdc.
set groups [subst {
    req*        in  clk     [dict get $budget req] {req0_* req1_*}
    rsp*        out clk     [dict get $budget port] {rsp0_* rsp1_*}
    evt_*       in  clk     [dict get $budget port] {evt_valid evt_port* evt_up}
    evt_*       out clk     [dict get $budget port] evt_ready
    hv_in       in  clk     [dict get $budget hv] hv_in*
    hv_out      out clk     [dict get $budget hv] hv_out*
    rst_n       in  clk     300 rst_n
    scan        in  clk     [dict get $budget port] scan_in*
    scan        out clk     [dict get $budget port] scan_out*
    s_axi_*     in  axi_clk [dict get $budget axi] s_axi_*
    s_axi_*     out axi_clk [dict get $budget axi] s_axi_*
    axi_rst_n   in  axi_clk 300 axi_rst_n
}]
set checked {}
foreach {name direction clock outside patterns} $groups {
    set ports [get_ports -quiet -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $patterns]
    if {[llength $ports] == 0} {
        puts "FAIL  $name $direction: no ports match $patterns"
        exit 1
    }
    if {$direction eq "in"} {
        set_input_delay -clock $clock -max [expr {$latency($clock) + $outside}] $ports
        set_input_delay -clock $clock -min $latency($clock) $ports
    } else {
        set_output_delay -clock $clock -max [expr {$outside - $latency($clock)}] $ports
        set_output_delay -clock $clock -min [expr {-$latency($clock)}] $ports
    }
    lappend checked [list "$name $direction" [expr {$direction eq "in" ? "-from" : "-to"}] $ports]
}

# The through path is listed on its own, since the ports' other paths would hide a missing arc.
lappend checked [list "rst_n > evt_ready" -from [get_ports rst_n] -to [get_ports evt_ready]]

# SLACK
# A side fails when it has no timed path or its slack, rounded to 0.01 ps, is below zero, so 0.00 ps passes.
set passed 0
set failed 0
set rows {}
set failures {}
foreach entry $checked {
    set name [lindex $entry 0]
    set slack {}
    set worst ""
    foreach side {max min} check {setup hold} {
        set paths [find_timing_paths {*}[lrange $entry 1 end] -path_delay $side -group_path_count 1 \
                       -sort_by_slack]
        if {[llength $paths] == 0} {
            lappend slack none
            lappend failures "FAIL  $name: no timed $check path"
            incr failed
            continue
        }
        set path [lindex $paths 0]
        set value [expr {round([get_property $path slack] * 100) / 100.0}]
        lappend slack [format %.2f $value]
        if {$value < 0} {
            lappend failures [format "FAIL  %s: %s slack %.2f ps" $name $check $value]
            incr failed
        } else {
            incr passed
        }
        if {![info exists lowest($check)] || $value < [lindex $lowest($check) 0]} {
            set lowest($check) [list $value $name]
        }
        if {$side eq "max"} {
            set worst "[get_full_name [get_property $path startpoint]] to\
                [get_full_name [get_property $path endpoint]]"
        }
    }
    lappend rows [list $name {*}$slack $worst]
}

puts ""
puts [format "%-18s %9s %9s   %s" ports setup_ps hold_ps "worst setup path"]
foreach row $rows {
    puts [format "%-18s %9s %9s   %s" {*}$row]
}
puts ""
foreach check {setup hold} {
    if {[info exists lowest($check)]} {
        puts [format "worst %s %.2f ps, %s" $check {*}$lowest($check)]
    }
}

# THROUGH ARCS
# Each arc is given twice in the view, once with early and once with late delays.
foreach arc [dict keys $through] {
    lassign $arc from - to
    puts ""
    report_edges -from [get_pins u_lfib/$from] -to [get_pins u_lfib/$to]
}

puts ""
foreach line $failures {
    puts $line
}
puts "liberty check of $view_lib at the $grade MHz grade"
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
