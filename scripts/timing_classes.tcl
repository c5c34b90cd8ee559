# Worst setup and hold slack of each class of path, on a routed netlist with one corner's parasitics,
# for the speed grade records. Each path goes to the first class whose start or end it matches. Times
# are in ps, the unit of the cell libraries.

# INPUTS
set netlist $::env(CLASS_NETLIST)
set spef $::env(CLASS_SPEF)
set corner $::env(CLASS_CORNER)
set ::LFIB_GRADE $::env(CLASS_GRADE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
read_verilog $netlist
link_design lfib
# The parasitics come first, since the constraints count the port delays from the register nearest
# the mean clock arrival, which they find as they are read.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

# CLASSES
# Name, start pattern, end pattern; "*" matches anything. The macros' class is filled apart below.
set classes {
    reset          {rst_n|axi_rst_n}                      *
    crossing       axi_clk                                 clk
    crossing       clk                                     axi_clk
    scan           {^scan_in}                              *
    scan           *                                       {/SI$|^scan_out}
    header_vector  {hv_in\[|u_hv_stage}                    *
    header_vector  *                                       {hv_out\[|u_hv_stage}
    macro_output   {\.u_macro(/|$)}                       *
    walker_loop    *                                       {^u_core\.u_walker\.}
    lookup         *                                       {^u_core\.u_(selector|lane[01])\.}
    ports          {^[a-z_0-9]+(\[\d+\])?$}                *
    ports          *                                       {^[a-z_0-9]+(\[\d+\])?$}
    other          *                                       *
}

proc classify {start end start_clock end_clock} {
    foreach {name start_pattern end_pattern} $::classes {
        if {$name eq "crossing"} {
            if {$start_clock eq $start_pattern && $end_clock eq $end_pattern} {
                return $name
            }
            continue
        }
        if {($start_pattern eq "*" || [regexp $start_pattern $start]) && ($end_pattern eq "*" || [regexp $end_pattern $end])} {
            return $name
        }
    }
    return other
}

# WORST PATH BY CLASS
foreach delay {max min} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 \
                          -slack_max 1000] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set start_clock [get_name [get_property $path_end startpoint_clock]]
        set end_clock [get_name [get_property $path_end endpoint_clock]]
        set class [classify $start $end $start_clock $end_clock]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $start $end]
        }
    }
    # A macro's read data meets a mux before its register, whose worst path often starts elsewhere,
    # so the macros' own worst path is asked for apart.
    set macro_outputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]
    foreach path_end [find_timing_paths -path_delay $delay -through $macro_outputs -group_path_count 1 \
                          -endpoint_path_count 1] {
        dict set worst macro_output [list [get_property $path_end slack] \
                                         [get_full_name [get_property $path_end startpoint]] \
                                         [get_full_name [get_property $path_end endpoint]]]
    }
    # The reset's own paths are asked for apart too, since a clock gate's or a register's worst path
    # may start elsewhere, and each kind of rst_n endpoint has its own budget.
    foreach path_end [find_timing_paths -path_delay $delay -from [get_ports rst_n] -group_path_count 200000 \
                          -endpoint_path_count 1 -slack_max 1000] {
        set end_pin [get_property $path_end endpoint]
        set end [get_full_name $end_pin]
        if {[get_property $end_pin is_port]} {
            set kind reset_through
        } elseif {[regexp {\.u_macro/} $end]} {
            set kind reset_strobe
        } elseif {[regexp {/ENA$} $end]} {
            set kind reset_gate
        } else {
            set kind reset_register
        }
        set slack [get_property $path_end slack]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack rst_n $end]
        }
    }
    foreach class {walker_loop lookup macro_output ports header_vector crossing reset reset_through reset_strobe
                   reset_gate reset_register scan other} {
        if {[dict exists $worst $class]} {
            lassign [dict get $worst $class] slack start end
            puts [format "%s %-14s %8.1f ps  %s -> %s" [expr {$delay eq "max" ? "setup" : "hold "}] $class $slack $start $end]
        } else {
            puts [format "%s %-14s  no path under 1000 ps" [expr {$delay eq "max" ? "setup" : "hold "}] $class]
        }
    }
}
