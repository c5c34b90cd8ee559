source [file join [file dirname [info script]] settings.tcl]
set pnr_dir $::env(PNR_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
# The functional constraints take the speed grade from LFIB_GRADE, 1060 unless VIEW_GRADE says 1120.
set grade [expr {[info exists ::env(VIEW_GRADE)] ? $::env(VIEW_GRADE) : 1060}]
set ::LFIB_GRADE $grade
set suffix [expr {$grade == 1060 ? "" : "_$grade"}]

# LIBRARIES
# One corner a session, since with several corners loaded a timing model takes the slow corner's
# clock-to-output at the fast one too.
if {$corner ni {SS TT FF}} {
    error "no corner $corner"
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeram_256x128.lib

# LAYOUT AND PARASITICS
read_db $pnr_dir/$::env(VIEW_STAGE).odb
read_spef $pnr_dir/$::env(VIEW_STAGE).spef

# CONSTRAINTS
# The views are written from a copy of the SDC without its set_driving_cell line. Those drivers are
# the chip's, and a timing model that counts the clock port's driver into every arc reads hold at
# the top about 25 ps better than it is.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set copy [open $view_dir/views_${mode}${suffix}_$corner.sdc w]
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $copy
if {$dropped != 1} {
    error "expected one set_driving_cell line in $::env(SDC), found $dropped"
}
set ::clock_tree_built 1
read_sdc $view_dir/views_${mode}${suffix}_$corner.sdc
set_propagated_clock [all_clocks]

# VIEWS
# The timing models are of the functional mode. Each mode's and grade's SDC is written as the timer
# resolved it, with the port delays counted from a register clock pin. VIEW_MODEL asks for a model at
# the other grade too, in a folder of its own, to compare the two.
if {$mode eq "func" && ($grade == 1060 || [info exists ::env(VIEW_MODEL)])} {
    write_timing_model -library_name lfib_$corner -cell_name lfib $view_dir/lfib_$corner.lib
}
if {$corner eq "SS"} {
    write_sdc $view_dir/lfib_$mode$suffix.sdc
}
if {$mode eq "func" && $corner eq "SS" && $grade == 1060} {
    write_abstract_lef -bloat_occupied_layers $view_dir/lfib.lef
}
