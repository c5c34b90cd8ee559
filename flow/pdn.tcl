# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are the M8 straps, which the chip's M9 grid feeds from above.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $via_cut_pitch

# MACRO GRID
# The core grid's M5 straps run over the macros, so only the vias down to the macros' M4 supply bars
# are added here. The grid's halo is left at 0 because tapcell has already cut the rows at the macro
# halos, and the grid generator rejects rows that end exactly on its own halo.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
    -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
