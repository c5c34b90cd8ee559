# LIBRARIES
define_corners ss ff
foreach lib $liberty_files {
    read_liberty -corner ss $lib
}
foreach lib $liberty_files_fast {
    read_liberty -corner ff $lib
}

# CONSTRAINTS
# Once the clocks are propagated, the timer warns that axi_clk, which is generated on its own port,
# has no path from clk (STA-1062), which is how the SDC declares it. The fast XOR and XNOR cells have
# an arc group that the slow ones lack (STA-1122). Only these two warnings are let by.
proc read_constraints {} {
    tee -variable messages [list read_sdc $::env(SDC)]
    foreach line [split $messages \n] {
        if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-1062.* axi_clk |STA-1122\] } $line]} {
            error "constraints: $line"
        }
    }
}

# ROUTED TIMING
proc prepare_routed_timing {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_dont_use $::dont_use_cells
}
