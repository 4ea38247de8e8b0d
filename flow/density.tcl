# Density by region
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / $dbu}]
set y0 [expr {[$core yMin] / $dbu}]
set x1 [expr {[$core xMax] / $dbu}]
set y1 [expr {[$core yMax] / $dbu}]
set width [expr {$x1 - $x0}]
set west_end [expr {$x0 + $flow(west_end) * $width}]
set east_start [expr {$x0 + $flow(east_start) * $width}]
set band_low [expr {$y0 + $flow(band_height)}]
set band_high [expr {$y1 - $flow(band_height)}]

# Regions of the floorplan, as x0 y0 x1 y1
set regions [list \
    west [list $x0 $band_low $west_end $band_high] \
    middle [list $west_end $band_low $east_start $band_high] \
    east [list $east_start $band_low $x1 $band_high] \
    bands [list $x0 $y0 $x1 $band_low] \
    bands [list $x0 $band_high $x1 $y1]]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$w > 0 && $h > 0 ? $w * $h : 0.0}
}

# Take macros and their halos off each region's rows
set halo $flow(macro_halo)
set free {}
set logic {}
foreach {name box} $regions {
    if {![dict exists $free $name]} {
        dict set free $name 0.0
        dict set logic $name 0.0
    }
    set area [overlap $box $box]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        set kept [list [expr {[$macro xMin] / $dbu - $halo}] [expr {[$macro yMin] / $dbu - $halo}] \
            [expr {[$macro xMax] / $dbu + $halo}] [expr {[$macro yMax] / $dbu + $halo}]]
        set area [expr {$area - [overlap $box $kept]}]
    }
    dict set free $name [expr {[dict get $free $name] + $area}]
}

# Add up the logic cells by the region of their centre, taps and fill left out
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    foreach {name box} $regions {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            dict set logic $name [expr {[dict get $logic $name] + $area}]
            break
        }
    }
}

set total_free 0.0
set total_logic 0.0
foreach name {west middle east bands} {
    set rows [dict get $free $name]
    set used [dict get $logic $name]
    set total_free [expr {$total_free + $rows}]
    set total_logic [expr {$total_logic + $used}]
    puts [format "density: %-6s rows %7.1f um2, logic %7.1f um2, %5.1f%%" $name $rows $used [expr {100.0 * $used / $rows}]]
}
puts [format "density: all    rows %7.1f um2, logic %7.1f um2, %5.1f%%" $total_free $total_logic [expr {100.0 * $total_logic / $total_free}]]
