# Macro placement by region

# Find one macro by its hierarchy pattern
proc macro_by_path {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macros: $pattern matches [llength $found] macros" }
    return [lindex $found 0]
}

# Give a macro's width and height in microns
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Find the edge that holds a master's signal pins in R0
proc native_pin_side {master} {
    set xs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend xs [$box xMin] [$box xMax] }
        }
    }
    expr {[tcl::mathfunc::max {*}$xs] <= [$master getWidth] / 2 ? "west" : "east"}
}

# Choose the orientation that turns a macro's pins to the side that the settings ask for
proc facing {inst} {
    foreach {pattern side} $::flow(macro_pin_sides) {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return [expr {$side eq [native_pin_side [$inst getMaster]] ? "R0" : "MY"}]
        }
    }
    error "macros: no pin side for [$inst getName]"
}

# Place one macro near x y, on the site grid, and on the row whose offset puts its
# M4 pins on the M4 tracks, so that the router reaches every pin head on
proc place_on_grid {inst x y orientation {away 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round(0.054 * $dbu)}]
    set row [expr {round(0.27 * $dbu)}]
    set track [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set track_origin [lindex $track 0]
    set track_pitch [expr {[lindex $track 1] - [lindex $track 0]}]
    set pin_offset ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_offset [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
    set x [expr {[$core xMin] + round((round($x * $dbu) - [$core xMin]) / double($site)) * $site}]

    # Move the macro along the row until its pin edge clears the M5 straps, since
    # a strap pair half a micron from the pin edge left the router's violations there
    if {$::flow(macro_strap_clearance) ne ""} {
        lassign [dict get $::flow(pdn_straps) M5] width spacing pitch offset
        set pair [expr {round((2 * $width + $spacing) * $dbu)}]
        set pitch [expr {round($pitch * $dbu)}]
        set first [expr {[$core xMin] + round($offset * $dbu)}]
        set clearance [expr {round($::flow(macro_strap_clearance) * $dbu)}]
        set west_pins [expr {($orientation eq "R0") == ([native_pin_side [$inst getMaster]] eq "west")}]
        for {set step 0} {$step < 200} {incr step} {
            set edge [expr {$west_pins ? $x : $x + [[$inst getMaster] getWidth]}]
            set strap [expr {$first + (($edge - $first) / $pitch) * $pitch}]
            if {$edge - ($strap + $pair) >= $clearance && $strap + $pitch - $edge >= $clearance} break
            incr x $site
        }
    }
    set rows [expr {round((round($y * $dbu) - [$core yMin]) / double($row))}]
    set on_track 0
    for {set step 0} {$step < 16 && !$on_track} {incr step} {
        set y [expr {[$core yMin] + ($rows + $away * $step) * $row}]
        set on_track [expr {($y + $pin_offset - $track_origin) % $track_pitch == 0}]
    }
    if {!$on_track} { error "macros: no row near $y puts the pins of [$inst getName] on track" }
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s %-20s %-2s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orientation \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set core_width [expr {$core_x1 - $core_x0}]
set west_end [expr {$core_x0 + $flow(west_end) * $core_width}]
set east_start [expr {$core_x0 + $flow(east_start) * $core_width}]
set row_top [expr {$core_y1 - $flow(band_height) - $flow(macro_halo)}]
set row_bottom [expr {$core_y0 + $flow(band_height) + $flow(macro_halo)}]

# Place the configuration macro on the west core edge
set config [macro_by_path *u_meter?u_cfg_ram?u_macro]
lassign [macro_size $config] width height
place_on_grid $config $core_x0 [expr {($core_y0 + $core_y1 - $height) / 2.0}] [facing $config]

# Place the bucket macros at the west region's east end
foreach name {u_bucket_ram0 u_bucket_ram1} side {north south} {
    set inst [macro_by_path *u_meter?${name}?u_macro]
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
        set inst [macro_by_path *${path}?u_macro]
        lassign [macro_size $inst] width height
        set x [expr {$west_end + ($index + 0.5) * $pitch - $width / 2.0}]
        set y [expr {$side eq "north" ? $row_top - $height : $row_bottom}]
        place_on_grid $inst $x $y [facing $inst] [expr {$side eq "north" ? -1 : 1}]
        incr index
    }
}
