set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing in the netlist"
}

# SWAP
# The scan twin has two more pins, so the master cannot be swapped in place. Each flop is rebuilt
# under its own name on the same nets. SI stays open until the chains are stitched after placement.
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} {
        if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
            lappend unmapped "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster [dict get $scan_map $master_name]]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master scan_swap_$swapped]
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
if {[llength $unmapped]} {
    error "[llength $unmapped] flip-flops have no scan twin, such as [lrange $unmapped 0 4]"
}
global_connect
puts "$swapped flip-flops swapped to scan flip-flops"
