# Macro placement in facing pairs of halves
source flow/macro_procs.tcl

# Place one macro near x y, on the next site east, and give its x in database units
proc place_on_grid {inst x y orientation {away 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round(0.054 * $dbu)}]
    set x [expr {[$core xMin] + int(ceil((round($x * $dbu) - [$core xMin]) / double($site))) * $site}]
    set x [clear_straps $inst $x $orientation]
    place_on_track $inst $x $y $orientation $away
    return $x
}

set row_top [expr {$core_y1 - $flow(band_height) - $flow(macro_halo)}]
set row_bottom [expr {$core_y0 + $flow(band_height) + $flow(macro_halo)}]

# Place the configuration macro on the west core edge
set config [macros_by_path *u_meter?u_cfg_ram?u_macro 1]
lassign [macro_size $config] width height
place_on_grid $config $core_x0 [expr {($core_y0 + $core_y1 - $height) / 2.0}] [facing $config]

# Place each pair with its lower half west and its upper half east, their pins
# facing across a channel of the set width; the next pair stands back to back
# with it, a halo from each
set pairs {}
foreach {side row} $flow(pair_rows) {
    set x [expr {$core_x0 + $flow(pair_row_start)}]
    foreach path $row {
        lassign [macros_by_path *${path}?u_macro_* 2] lower upper
        lassign [macro_size $lower] width height
        set y [expr {$side eq "north" ? $row_top - $height : $row_bottom}]
        set away [expr {$side eq "north" ? -1 : 1}]
        set lower_x [place_on_grid $lower $x $y [facing $lower] $away]
        set pin_edge [expr {$lower_x / double($dbu) + $width}]
        set upper_x [place_on_grid $upper [expr {$pin_edge + $flow(pair_channel)}] $y [facing $upper] $away]
        set channel [expr {$upper_x / double($dbu) - $pin_edge}]
        puts [format "macros: pair %s, pin channel %.3f um" [string map {? .} $path] $channel]
        lappend pairs $side $path
        set x [expr {$upper_x / double($dbu) + $width + 2 * $flow(macro_halo)}]
    }
    puts [format "macros: %s row ends at %.3f um" $side [expr {$x - $flow(macro_halo)}]]
}
