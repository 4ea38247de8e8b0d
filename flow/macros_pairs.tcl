# Macro placement in pairs of halves
# The base's macro step finds one macro a wrapper and names the 128 x 64 master,
# and it is an input of the released layouts, so its procedures are repeated here.

# Find the macros of one wrapper by its hierarchy pattern
proc macros_by_path {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != $count} { error "macros: $pattern matches [llength $found] macros, not $count" }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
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
# M4 pins on the M4 tracks; give its x in database units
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
    set x [expr {[$core xMin] + int(ceil((round($x * $dbu) - [$core xMin]) / double($site))) * $site}]

    # Move the macro east until its pin edge clears the M5 straps, since a strap
    # pair half a micron from the pin edge left the router's violations there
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
