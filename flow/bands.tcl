# Pass-through bands and channel mouths

# Follow a port through buffers and inverters to the flops that it meets
proc port_flops {bterm} {
    set into [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    foreach net [fanout_nets [$bterm getNet] {^(BUF|INV|HB)} [expr {$into ? "forward" : "backward"}]] {
        foreach iterm [$net getITerms] {
            if {$into != [$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {*DFF*} $master] || [string match {SDF*} $master]} { lappend found $inst }
        }
    }
    return $found
}

# Fence the pass-through stages into a band along their edge
foreach side {north south} prefix {ptn_ pts_} {
    set members {}
    foreach bterm [$block getBTerms] {
        if {![string match ${prefix}* [$bterm getName]]} continue
        foreach inst [port_flops $bterm] {
            if {[string match *u_passthru* [$inst getName]]} { lappend members $inst }
        }
    }
    set members [lsort -unique $members]
    set band [expr {round($flow(band_height) * $dbu)}]
    set region [odb::dbRegion_create $block passthru_$side]
    $region setRegionType EXCLUSIVE
    if {$side eq "north"} {
        odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]
    } else {
        odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]
    }
    foreach inst $members { $region addInst $inst }
    puts "bands: [llength $members] pass-through flops in the $side band"
}

# Keep logic out of the mouths of the channels between the row macros
set mouth [expr {round($flow(channel_mouth) * $dbu)}]
set halo [expr {round($flow(macro_halo) * $dbu)}]
foreach row [list $north_row $south_row] side {north south} {
    set boxes [lsort -integer -index 0 [lmap path $row {
        set box [[macro_by_path *${path}?u_macro] getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        lassign [lindex $boxes [expr {$index - 1}]] - left_y0 left_x1 left_y1
        lassign [lindex $boxes $index] right_x0
        if {$side eq "north"} {
            set y0 $left_y0
            set y1 [expr {$left_y0 + $mouth}]
        } else {
            set y0 [expr {$left_y1 - $mouth}]
            set y1 $left_y1
        }
        set blockage [odb::dbBlockage_create $block [expr {$left_x1 + $halo}] $y0 [expr {$right_x0 - $halo}] $y1]
        $blockage setSoft
    }
}
