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
set_io_pin_constraint -region "left:[format %.3f $config_y1]-[format %.3f $die_height]" \
    -pin_names {hclk hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata[*]}
set_io_pin_constraint -region "left:0-[format %.3f $config_y0]" \
    -pin_names {clk rst_n scan_en test_mode scan_in[*] scan_out[*] desc_valid desc_data[*] desc_ready}

# Put release and timestamp on the east edge
set_io_pin_constraint -region right:* -pin_names {rel_valid rel_data[*] rel_ready ts_now[*]}

place_pins -hor_layers $flow(pin_layer_horizontal) -ver_layers $flow(pin_layer_vertical)
