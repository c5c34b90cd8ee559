source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# FRAME
# The die plus a border for the pin markers, drawn at 1600 px and scaled down to 800 px. Cells under a
# pixel are not drawn, so a picture drawn at 800 px directly shows no standard cells.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set border 6.0
set x0 [expr {-$border}]
set y0 [expr {-$border}]
set x1 [expr {[$die xMax] / double($dbu) + $border}]
set y1 [expr {[$die yMax] / double($dbu) + $border}]
set width 800
set scale [expr {$width / ($x1 - $x0)}]
set height [expr {round(($y1 - $y0) * $scale)}]

# MACRO LABELS
# Short names (table letter and lane, then bank) are written after scaling, because the instance
# names that the viewer draws are too small to read at this size.
set labels {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {u_(label|group)_l(\d)_b(\d)} [$inst getName] -> table lane bank]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x0) * $scale - $width / 2.0}]
    set y [expr {($y1 - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) * $scale - $height / 2.0}]
    lappend labels -annotate [format "%+.0f%+.0f" $x $y] "[string toupper [string index $table 0]]$lane B$bank"
}

# SPARE CELLS
# With PICTURE_SPARES=1 each spare group is ringed in yellow on black, which stands out on the routing
# too, since a group is only a few pixels wide.
set marks {}
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    set spare_boxes {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
            continue
        }
        set box [$inst getBBox]
        set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $spare_boxes $group]} {
            lassign [dict get $spare_boxes $group] gx0 gy0 gx1 gy1
            set extent [list [expr {min($gx0, [$box xMin])}] [expr {min($gy0, [$box yMin])}] \
                            [expr {max($gx1, [$box xMax])}] [expr {max($gy1, [$box yMax])}]]
        }
        dict set spare_boxes $group $extent
    }
    if {![dict size $spare_boxes]} {
        error "no spare cells in $::env(PICTURE_DEF)"
    }
    set rings {}
    dict for {group extent} $spare_boxes {
        lassign $extent gx0 gy0 gx1 gy1
        set x [expr {(($gx0 + $gx1) / 2.0 / $dbu - $x0) * $scale}]
        set y [expr {($y1 - ($gy0 + $gy1) / 2.0 / $dbu) * $scale}]
        lappend rings -draw [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 7}] $y]
    }
    lappend marks -fill none -stroke black -strokewidth 4 {*}$rings -stroke "#ffff00" -strokewidth 2 {*}$rings
    lappend marks -stroke none -fill "#ffff00" -gravity northwest -font DejaVu-Sans-Bold -pointsize 12 \
        -annotate +4+2 "[dict size $spare_boxes] spare groups"
}

# IMAGE
# The supply straps cover the whole die from M5 up, so they are hidden to show macros and cells.
set full_size [file rootname $::env(PICTURE_PNG)]_full.png
save_image -area [list $x0 $y0 $x1 $y1] -width [expr {2 * $width}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $full_size
exec magick $full_size -filter Box -resize ${width}x {*}$marks \
    -gravity center -font DejaVu-Sans-Bold -fill black -pointsize 13 {*}$labels \
    -colors 64 PNG8:$::env(PICTURE_PNG)
file delete $full_size
