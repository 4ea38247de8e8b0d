# Flow settings by stage

# Run
set_thread_count $::env(THREADS)
set flow(top) twm_top
set flow(site) asap7sc7p5t
set flow(corners) {ss ff}

# Floorplan
# With core_width empty the core is sized from the netlist, twice as wide as tall
# at 50% of cells and macros over the core. The outline was frozen with the RTL:
# 182.52 um gives 338 rows and a die of 186.84 x 93.42 um.
set flow(utilization) 0.50
set flow(aspect) 2.0
set flow(core_width) 182.52
set flow(core_margin) 1.08
set flow(band_height) 5.13
set flow(macro_halo) 1.08
set flow(channel_mouth) 4.32
# Macro placement step for the level's arrangement of macros
set flow(macro_placement) flow/macros_rows.tcl
# Least gap between a macro's pin edge and an M5 strap pair, or empty to place macros where the regions put them
set flow(macro_strap_clearance) ""

# Macro regions as shares of the core width
set flow(west_end) 0.29
set flow(east_start) 0.79

# Macro pin edges face the meter in the west region and the region's centre in
# the middle rows, where the next-pointer and head macros face each other
# across the drain control
set flow(macro_pin_sides) {
    *u_cfg_ram.u_macro east
    *u_bucket_ram0.u_macro west
    *u_bucket_ram1.u_macro west
    *u_desc_ram0.u_macro east
    *u_desc_ram1.u_macro east
    *u_desc_ram2.u_macro west
    *u_desc_ram3.u_macro west
    *u_free_ram.u_macro east
    *u_next_ram.u_macro east
    *u_head_ram.u_macro west
    *u_tail_ram.u_macro west
}

# Pins
set flow(pin_layer_vertical) M5
set flow(pin_layer_horizontal) M4
set flow(pin_layer_passthru) M5
# Pin order to keep in another die, with the die height that it was recorded at; empty lets the
# placer choose, before the recorded places below are applied
set flow(pin_order_from) ""
# Pins at their recorded places in the base's die, after the floorplan, for the base, the speed
# grade and the low-power revision, so that each takes the same place on the chip
set flow(pins_recorded) signoff/pins.csv

# Taps and power grid
set flow(tap_master) TAPCELL_ASAP7_75t_R
set flow(tap_distance) 25
set flow(supply_pin_layers) {M8 M9}
# Supply straps by layer: width, spacing of the VDD and VSS pair, pitch and offset from the core edge.
# M8 and M9 carry no signals. The chip feeds the M9 straps at points on the die's mid-height, so both
# layers' straps are as wide and as dense as the kit's 1.0 um spacing of wide metal allows at a pitch
# that divides the feed's 21.6 um. An M8 offset of feed places the straps by flow(feed_vdd_below).
set flow(pdn_straps) {
    M5 {0.12 0.072 5.4 0.3}
    M6 {0.288 0.096 5.4 0.513}
    M7 {0.544 0.128 10.8 2.0}
    M8 {1.7 1.0 5.4 feed}
    M9 {1.7 1.0 5.4 4.0}
}
# Centre of a VDD M8 strap below the feed row, in um, with a VSS strap 1.5 um above the row. Each rail's
# feed point then lies over its own M8 strap and its vias, VDD's further, since VDD drops more. A feed
# point that misses its M8 strap adds about 0.5% of drop (specification, section IR-drop budget).
set flow(feed_vdd_below) 1.2

# Scan
set flow(scan_master) SDFHx1_ASAP7_75t_R
set flow(scan_flop_pattern) {DFFHQNx*_ASAP7_75t_*}
set flow(scan_chains_core) 8
set flow(scan_chains_ahb) 1

# Placement
set flow(place_density) 0.62
# The kit's AO211x2 layouts break GATE.ACTIVE.S.4 in every flavor, so repair may not pick them
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* AO211x2_ASAP7*}

# Routing layers
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7

# Reports of the one-cycle loops, each by its endpoints
set flow(loops) {
    due_slot_search {u_calendar.drain_slot*}
    drain_next_pointer {*u_next_ram.u_macro/raddr_in*}
    token_loop {u_meter.m5_*tokens*}
}

# Spare cells
# Radius of a spare island around the logic it serves in um, or empty for no spares
set flow(spare_radius) ""

# Clock tree
set flow(port_buffer) BUFx4_ASAP7_75t_R

# Clock wires are estimated on M5, where the tree is routed, because the kit's
# default of about 51 ohm/um is nearly three times M5's
set flow(clock_wire_layer) M5
set flow(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set flow(clock_root_buffer) BUFx16f_ASAP7_75t_L
# Macros hang on the register tree through a buffer, or through their own clock gates where set
set flow(macro_clock_gates) 0
set flow(macro_clock_buffer) BUFx12f_ASAP7_75t_L
# Buffer between the parent of a macro's nearest leaf and the macro's clock gates, or empty to hang the gates on the parent
set flow(macro_gate_feed) ""
set flow(clock_gate_cell) ICGx3_ASAP7_75t_L
set flow(clock_max_skew) 30
set flow(clock_max_slew) 50
set flow(clock_cluster_size) 24
set flow(clock_cluster_diameter) 40
# Buffer long clock wires, since a gated subtree's root drove 199 um and slowed its buffers' inputs
set flow(clock_buffer_distance) 60
# Slew at SS on estimated wires above which a tree net is split between its driver and a copy, or empty to split none
set flow(clock_split_slew) ""
set flow(setup_margin) 10
set flow(hold_margin) 10

# Routing
# Capacity is cut by a share on each layer to leave room for the router's pin
# access, most on M2 and M3 where the cells' pins crowd
set flow(route_adjustments) {M2 0.5 M3 0.4 M4 0.3 M5 0.3 M6 0.3 M7 0.3}
set flow(route_iterations) 100
set flow(filler_masters) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Repair on the routed database
set flow(eco_setup_margin) 5
set flow(eco_hold_margin) 5
# Repair slew and load with some room below Liberty's limits (320 ps of slew)
set flow(eco_slew_margin) 20
set flow(eco_cap_margin) 10
set flow(eco_data_slew) 256
set flow(eco_rounds) 3

# Clock drivers are grown one size where a tree pin is slower than the aim
set flow(eco_clock_slew) 55
set flow(clock_growth) {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L
}

# Clock report limits
# Clock-pin slew is held to the kit's sign-off bar at every corner, and registers
# on port paths to a share of the period around the mean arrival
set flow(clock_slew_limit) 60
set flow(port_skew_share) 0.05
set flow(unbudgeted_ports) {clk hclk rst_n hresetn scan_en test_mode}

# Level
# A derivative's settings file changes only the values above that differ for it
set flow(level) [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "base"}]
if {$flow(level) ne "base"} { source flow/settings_$flow(level).tcl }
