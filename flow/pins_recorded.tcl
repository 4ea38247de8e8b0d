# Pins at their recorded places
#
# Each signal pin of the floorplan goes to the place and layer that the recorded
# pin order gives it (port, direction, edge, layer, x_um, y_um, order), so that
# the layout keeps another level's pins exactly. Fails where a recorded port is
# missing from the block, or a port of the block has no recorded place.
# FLOW_PINS names another pin-order file, for the check's bad case.
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set order_file [expr {[info exists ::env(FLOW_PINS)] ? $::env(FLOW_PINS) : $flow(pins_recorded)}]
set recorded {}
set stream [open $order_file]
foreach line [split [read $stream] "\n"] {
    if {[string match #* $line] || [string match port,* $line] || $line eq ""} continue
    lassign [split $line ,] port - - layer x y
    dict set recorded $port [list $layer $x $y]
}
close $stream

set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $recorded [$bterm getName]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: [llength $missing] ports have no recorded place, such as [lindex $missing 0]" }

dict for {port place} $recorded {
    lassign $place layer x y
    if {[$block findBTerm $port] eq "NULL"} { error "pins: recorded port $port is not in the block" }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Read every place back
set moved 0
dict for {port place} $recorded {
    lassign $place layer x y
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {abs($cx - $x) > 0.0005 || abs($cy - $y) > 0.0005 || [[$box getTechLayer] getName] ne $layer} {
        if {!$moved} { puts "pins: $port at $cx $cy on [[$box getTechLayer] getName], recorded at $x $y on $layer" }
        incr moved
    }
}
if {$moved} { error "pins: $moved pins are not at their recorded places" }
puts "pins: [dict size $recorded] pins at their places recorded in $order_file"

save_stage 0
