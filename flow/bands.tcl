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

# Keep logic out of each channel mouth in the macro rows
# A mouth is kept wherever a macro's pin edge faces its neighbour in the row, on
# the core side of the channel, which gives the mouths between the single macros
# and at each pair's pin channel alike.
set mouth [expr {round($flow(channel_mouth) * $dbu)}]
set halo [expr {round($flow(macro_halo) * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set mouths 0
foreach side {north south} {
    set row {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$side eq "north" ? [$box yMin] > $middle : [$box yMax] < $middle} { lappend row [list [$box xMin] $inst] }
    }
    set row [lsort -integer -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
        set west [lindex $row [expr {$index - 1}] 1]
        set east [lindex $row $index 1]
        if {[pin_side $west] ne "east" && [pin_side $east] ne "west"} continue
        set west_box [$west getBBox]
        if {$side eq "north"} {
            set y0 [$west_box yMin]
            set y1 [expr {[$west_box yMin] + $mouth}]
        } else {
            set y0 [expr {[$west_box yMax] - $mouth}]
            set y1 [$west_box yMax]
        }
        set blockage [odb::dbBlockage_create $block [expr {[$west_box xMax] + $halo}] $y0 [expr {[[$east getBBox] xMin] - $halo}] $y1]
        $blockage setSoft
        incr mouths
    }
}
puts "bands: $mouths channel mouths kept free"
