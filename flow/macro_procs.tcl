# Macro placement procedures

# Find the macros of one wrapper by its hierarchy pattern, in name order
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

# Give the edge that holds a placed macro's signal pins
proc pin_side {inst} {
    set native [native_pin_side [$inst getMaster]]
    if {[$inst getOrient] in {R0 MX}} { return $native }
    expr {$native eq "west" ? "east" : "west"}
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

# Move a macro's x, in database units, east by sites until its pin edge clears the
# M5 straps, since a strap pair half a micron from the pin edge left the router's
# violations there
proc clear_straps {inst x orientation} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round(0.054 * $dbu)}]
    lassign [dict get $::flow(pdn_straps) M5] width spacing pitch offset
    set pair [expr {round((2 * $width + $spacing) * $dbu)}]
    set pitch [expr {round($pitch * $dbu)}]
    set first [expr {[[$block getCoreArea] xMin] + round($offset * $dbu)}]
    set clearance [expr {round($::flow(macro_strap_clearance) * $dbu)}]
    set west_pins [expr {($orientation eq "R0") == ([native_pin_side [$inst getMaster]] eq "west")}]
    for {set step 0} {$step < 200} {incr step} {
        set edge [expr {$west_pins ? $x : $x + [[$inst getMaster] getWidth]}]
        set strap [expr {$first + (($edge - $first) / $pitch) * $pitch}]
        if {$edge - ($strap + $pair) >= $clearance && $strap + $pitch - $edge >= $clearance} break
        incr x $site
    }
    return $x
}

# Place a macro at x, in database units, on the row near y whose offset puts its M4
# pins on the M4 tracks, so that the router reaches every pin head on; step rows
# away from y in the direction of away
proc place_on_track {inst x y orientation away} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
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
