# Pass-through bands and pin channel mouths
# The base's band step names the rows of single macros and is an input of the
# released layouts, so its band fence is repeated here.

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

# Keep logic out of each pair's pin channel where it opens to the middle channel
set mouth [expr {round($flow(channel_mouth) * $dbu)}]
set halo [expr {round($flow(macro_halo) * $dbu)}]
foreach {side path} $pairs {
    lassign [macros_by_path *${path}?u_macro_* 2] lower upper
    set west [$lower getBBox]
    set east [$upper getBBox]
    if {$side eq "north"} {
        set y0 [$west yMin]
        set y1 [expr {[$west yMin] + $mouth}]
    } else {
        set y0 [expr {[$west yMax] - $mouth}]
        set y1 [$west yMax]
    }
    set blockage [odb::dbBlockage_create $block [expr {[$west xMax] + $halo}] $y0 [expr {[$east xMin] - $halo}] $y1]
    $blockage setSoft
}
puts "bands: [expr {[llength $pairs] / 2}] pin channel mouths kept free"
