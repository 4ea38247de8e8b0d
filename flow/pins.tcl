# Pin placement by edge

# Give each pass-through bit one x on the north and south edges, spread evenly
# over the core width, so that the bus runs straight over the macros
set passthru {}
for {set bit 0} {$bit < 512} {incr bit} { lappend passthru [list "ptn_data\[$bit\]" "pts_data\[$bit\]"] }
for {set bit 0} {$bit < 64} {incr bit} { lappend passthru [list "ptn_side\[$bit\]" "pts_side\[$bit\]"] }
for {set bit 0} {$bit < 16} {incr bit} { lappend passthru [list "ptn_credit\[$bit\]" "pts_credit\[$bit\]"] }

set pin_pitch [expr {($core_x1 - $core_x0) / [llength $passthru]}]
set track_offset 0.012
set track_pitch 0.048
set index 0
foreach pair $passthru {
    lassign $pair north south
    set x [expr {$core_x0 + ($index + 0.5) * $pin_pitch}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $north -layer $flow(pin_layer_passthru) -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name $south -layer $flow(pin_layer_passthru) -location [list $x 0] -force_to_die_boundary
    incr index
}
puts "pins: [llength $passthru] pass-through bits at a pitch of [format %.3f $pin_pitch] um"

# Put AHB-Lite on the west edge above the configuration macro, and descriptor
# ingress, clocks, resets and test below it, so that no pin lies in front of it
set config_box [$config getBBox]
set config_y0 [expr {[$config_box yMin] / double($dbu) - $flow(macro_halo)}]
set config_y1 [expr {[$config_box yMax] / double($dbu) + $flow(macro_halo)}]
set west_upper {hclk hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata[*]}
set west_lower {clk rst_n scan_en test_mode scan_in[*] scan_out[*] desc_valid desc_data[*] desc_ready}
set east_pins {rel_valid rel_data[*] rel_ready ts_now[*]}

if {$flow(pin_order_from) eq ""} {
    set_io_pin_constraint -region "left:[format %.3f $config_y1]-[format %.3f $die_height]" -pin_names $west_upper
    set_io_pin_constraint -region "left:0-[format %.3f $config_y0]" -pin_names $west_lower
    set_io_pin_constraint -region right:* -pin_names $east_pins
    place_pins -hor_layers $flow(pin_layer_horizontal) -ver_layers $flow(pin_layer_vertical)
} else {
    # Keep a recorded pin order: each pin goes to its recorded height scaled to
    # this die, and is then pushed along the edge to keep two tracks from its
    # neighbours and to stay inside its group's part of the edge
    lassign $flow(pin_order_from) order_file order_height
    set scale [expr {$die_height / $order_height}]
    set recorded {}
    set stream [open $order_file]
    foreach line [split [read $stream] "\n"] {
        if {[string match #* $line] || [string match port,* $line] || $line eq ""} continue
        lassign [split $line ,] port - edge - - y
        dict set recorded $port [list $edge $y]
    }
    close $stream
    set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $flow(pin_layer_horizontal)]] getGridY]
    set track_origin [expr {[lindex $grid 0] / double($dbu)}]
    set track [expr {([lindex $grid 1] - [lindex $grid 0]) / double($dbu)}]
    set spacing 2
    foreach {side x low high patterns} [list \
        west 0 0 $config_y0 $west_lower \
        west 0 $config_y1 $die_height $west_upper \
        east $die_width 0 $die_height $east_pins] {
        set group {}
        dict for {port place} $recorded {
            lassign $place edge y
            if {$edge ne $side} continue
            set bus [lindex [split $port \[] 0]
            foreach pattern $patterns {
                if {[lindex [split $pattern \[] 0] eq $bus} { lappend group [list $port $y]; break }
            }
        }
        set group [lsort -real -index 1 $group]
        set first [expr {int(ceil(($low - $track_origin) / $track)) + 1}]
        set last [expr {int(floor(($high - $track_origin) / $track)) - 1}]
        set slots {}
        foreach pin $group {
            set slot [expr {int(round(([lindex $pin 1] * $scale - $track_origin) / $track))}]
            if {[llength $slots]} { set slot [expr {max($slot, [lindex $slots end] + $spacing)}] }
            lappend slots [expr {max($slot, $first)}]
        }
        for {set index [expr {[llength $slots] - 1}]} {$index >= 0} {incr index -1} {
            set bound [expr {$index == [llength $slots] - 1 ? $last : [lindex $slots [expr {$index + 1}]] - $spacing}]
            lset slots $index [expr {min([lindex $slots $index], $bound)}]
        }
        if {[llength $slots] && [lindex $slots 0] < $first} { error "pins: [llength $group] $side pins do not fit between $low and $high um" }
        foreach pin $group slot $slots {
            place_pin -pin_name [lindex $pin 0] -layer $flow(pin_layer_horizontal) \
                -location [list $x [expr {$track_origin + $slot * $track}]] -force_to_die_boundary
        }
        puts "pins: [llength $group] $side pins in the recorded order from [format %.3f $low] to [format %.3f $high] um"
    }
}
