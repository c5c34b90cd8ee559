# INPUTS
set netlist [expr {[info exists ::env(THROUGH_NETLIST)] ? $::env(THROUGH_NETLIST) : ""}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : ""}]
if {$netlist eq "" || $flow_home eq "" || ![file isfile $netlist]} {
    puts "FAIL  inputs: THROUGH_NETLIST must name a netlist and FLOW_HOME must be set"
    exit 1
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# LIBRARIES
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
read_verilog $netlist
link_design lfib

# SEARCH
# No constraints are read, so every register breaks a path. Tracing the timing arcs back from an
# output reaches an input port only through logic, or through a clock tree to a clock port.
set expected {rst_n -> evt_ready}
set found {}
foreach output [all_outputs] {
    foreach start [get_fanin -to $output -startpoints_only -flat -trace_arcs timing] {
        if {[get_property $start is_port] && [get_property $start direction] eq "input"
            && [get_name $start] ni {clk axi_clk}} {
            lappend found "[get_name $start] -> [get_name $output]"
        }
    }
}
set found [lsort -unique $found]
puts "through paths of $netlist from [llength [all_inputs]] inputs to [llength [all_outputs]] outputs:"
foreach pair $found {
    puts "  $pair"
}
set extra [lsearch -all -inline -not -exact $found $expected]
if {[llength $extra] > 0 || $expected ni $found} {
    puts "FAIL  through paths: expected $expected alone"
    exit 1
}
puts "PASS  through paths: $expected alone"
