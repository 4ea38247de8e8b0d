# Macro placement in rows of single macros
source flow/macro_procs.tcl

# Place one macro near x y, on the nearest site
proc place_on_grid {inst x y orientation {away 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round(0.054 * $dbu)}]
    set x [expr {[$core xMin] + round((round($x * $dbu) - [$core xMin]) / double($site)) * $site}]
    if {$::flow(macro_strap_clearance) ne ""} { set x [clear_straps $inst $x $orientation] }
    place_on_track $inst $x $y $orientation $away
}

set core_width [expr {$core_x1 - $core_x0}]
set west_end [expr {$core_x0 + $flow(west_end) * $core_width}]
set east_start [expr {$core_x0 + $flow(east_start) * $core_width}]
set row_top [expr {$core_y1 - $flow(band_height) - $flow(macro_halo)}]
set row_bottom [expr {$core_y0 + $flow(band_height) + $flow(macro_halo)}]

# Place the configuration macro on the west core edge
set config [macros_by_path *u_meter?u_cfg_ram?u_macro 1]
lassign [macro_size $config] width height
place_on_grid $config $core_x0 [expr {($core_y0 + $core_y1 - $height) / 2.0}] [facing $config]

# Place the bucket macros at the west region's east end
foreach name {u_bucket_ram0 u_bucket_ram1} side {north south} {
    set inst [macros_by_path *u_meter?${name}?u_macro 1]
    lassign [macro_size $inst] width height
    set y [expr {$side eq "north" ? $row_top - $height : $row_bottom}]
    place_on_grid $inst [expr {$west_end - $width - $flow(macro_halo)}] $y [facing $inst] [expr {$side eq "north" ? -1 : 1}]
}

# Place descriptors in the middle's north row, and free, next, head and tail in its south row
set middle_width [expr {$east_start - $west_end}]
set north_row {u_park?u_desc_ram0 u_park?u_desc_ram1 u_park?u_desc_ram2 u_park?u_desc_ram3}
set south_row {u_park?u_free_ram u_park?u_next_ram u_calendar?u_head_ram u_calendar?u_tail_ram}
foreach row [list $north_row $south_row] side {north south} {
    set pitch [expr {$middle_width / [llength $row]}]
    set index 0
    foreach path $row {
        set inst [macros_by_path *${path}?u_macro 1]
        lassign [macro_size $inst] width height
        set x [expr {$west_end + ($index + 0.5) * $pitch - $width / 2.0}]
        set y [expr {$side eq "north" ? $row_top - $height : $row_bottom}]
        place_on_grid $inst $x $y [facing $inst] [expr {$side eq "north" ? -1 : 1}]
        incr index
    }
}
