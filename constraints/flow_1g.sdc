# Gniezno-TWM speed grade twm_1g, layout constraints, in ps and fF

# Functional clocks, ports and exceptions, at the grade's clock
source constraints/func_1g.sdc

# Leave the test inputs free
# Case analysis on scan_en and test_mode hides their buffer trees from slew and load
# repair and the scan paths from hold repair until the routed stage. Sign-off and the
# mode files still hold both inputs constant in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Cut the reset bypass
# Neither mode times a reset port past its synchronizer, because test_mode is low in
# func and the tester holds the resets high in shift. With test_mode free, the bypass
# would put every register and handshake output under the 1 ns reset bound.
set bypass_ends {}
foreach pin [all_registers -data_pins] {
    if {![string match *u_rst_sync*stage1_q* [get_full_name $pin]]} { lappend bypass_ends $pin }
}
set_false_path -from [get_ports {rst_n hresetn}] -to $bypass_ends
set_false_path -from [get_ports {rst_n hresetn}] -to [all_outputs]

# Keep the due-slot search's reserve
# The early-release change widens the search window by one slot on the routed layout,
# so the flow times the search 60 ps short of the clock's period, the reserve that the
# timing budget keeps for it. Sign-off times these paths to the full period.
set search_reserve 60
set_max_delay [expr {[get_property [get_clocks clk] period] - $search_reserve}] \
    -to [get_pins {u_calendar.drain_slot*/D u_calendar.current_slot*/D}]
