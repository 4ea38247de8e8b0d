# Flow settings by stage

# Run
set_thread_count $::env(THREADS)
set flow(top) twm_top
set flow(site) asap7sc7p5t
set flow(corners) {ss ff}

# Floorplan
# With core_width empty the core is sized from the netlist, twice as wide as tall
# at 50% of cells and macros over the core. Set it at RTL freeze to fix the outline.
set flow(utilization) 0.50
set flow(aspect) 2.0
set flow(core_width) {}
set flow(core_margin) 1.08
set flow(band_height) 5.13
set flow(macro_halo) 1.08
set flow(channel_mouth) 4.32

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

# Taps and power grid
set flow(tap_master) TAPCELL_ASAP7_75t_R
set flow(tap_distance) 25
set flow(supply_pin_layers) {M8 M9}

# Scan
set flow(scan_master) SDFHx1_ASAP7_75t_R
set flow(scan_flop_pattern) {DFFHQNx*_ASAP7_75t_*}
set flow(scan_chains_core) 8
set flow(scan_chains_ahb) 1

# Placement
set flow(place_density) 0.62
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}

# Routing layers
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7

# Reports of the one-cycle loops, each by its endpoints
set flow(loops) {
    due_slot_search {u_calendar.drain_slot*}
    drain_next_pointer {*u_next_ram.u_macro/raddr_in*}
    token_loop {u_meter.m5_*tokens*}
}
