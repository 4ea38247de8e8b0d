# 64-word register-file derivative twm_rf64 settings: the low-power revision's, with pairs of 64 x 64 halves
source flow/settings_lp.tcl

# Floorplan
# The outline is frozen at 375 rows: a core of 204.66 x 101.25 um and a die of
# 206.82 x 103.41 um (21,387 um2), since 376 rows would pass the die limit
set flow(core_width) 202.50
# A strap pair half a micron from a macro's pin edge left router violations in
# the compact derivative, and the halves' pins are denser still
set flow(macro_strap_clearance) 1.0

# Macro pairs
set flow(macro_placement) flow/macros_pairs.tcl
# Each 128 x 64 memory is a pair of halves whose pin edges face one channel. The
# rows start east of the configuration macro and the meter, bucket pair first.
set flow(pair_channel) 8.5
set flow(pair_row_start) 36.0
set flow(pair_rows) {
    north {u_meter?u_bucket_ram0 u_park?u_desc_ram0 u_park?u_desc_ram1 u_park?u_desc_ram2 u_park?u_desc_ram3}
    south {u_meter?u_bucket_ram1 u_park?u_free_ram u_park?u_next_ram u_calendar?u_head_ram u_calendar?u_tail_ram}
}
set flow(macro_pin_sides) {
    *u_cfg_ram.u_macro    east
    *.u_macro_lower       east
    *.u_macro_upper       west
}

# Pins
# The base's order along every edge, scaled to this die
set flow(pin_order_from) {signoff/pins.csv 93.42}

# Clock tree
# The halves of a pair share their nearest leaf, so each macro's gates get a feed buffer
set flow(macro_gate_feed) BUFx12f_ASAP7_75t_L
# One parent west of the bucket pair took fifteen leaves, two register gates and
# three macro feeds (20 loads, 200 um of wire), and left 68 ps at SS on its pins
# after routing; feeds of BUFx6f left 65 ps, so that net is split
set flow(clock_split_slew) 60

# Timing report by group of paths at every stage
# The bucket read and the descriptor read now pass the halves' select gates, and
# the drain loop ends at the next-pointer memory's gate enables as well as its
# address pins
set flow(timing_groups) {
    token_loop         {}                             {u_meter.m5_*tokens*}
    due_slot_search    {u_calendar.l0_bits* u_calendar.u_bound.mask* u_calendar.above_current*
                        u_calendar.clear_current*} {u_calendar.drain_slot* u_calendar.current_slot*}
    drain_loop         {}                             {*u_next_ram.u_macro_*/raddr_in* *u_next_ram.u_rclk_gate_*.u_icg/ENA}
    bucket_elapsed     {*u_bucket_ram*.u_macro_*}     {u_meter.m3_elapsed*}
    descriptor_read    {*u_desc_ram*.u_macro_*}       {}
    all                {}                             {}
}
set flow(hold_groups) {
    macro_inputs       {}                             {*.u_macro*}
    all                {}                             {}
}

# Reports of the one-cycle loops, each by its endpoints
set flow(loops) {
    due_slot_search {u_calendar.drain_slot*}
    drain_next_pointer {*u_next_ram.u_macro_*/raddr_in* *u_next_ram.u_rclk_gate_*.u_icg/ENA}
    token_loop {u_meter.m5_*tokens*}
}
