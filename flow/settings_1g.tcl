# Speed grade twm_1g settings: the base's outline at a core clock of 1.0 GHz

# Floorplan
# The base's die, rows, macros, bands and grid. The grade's synthesized cells
# (4,905.3 um2, against the base's 4,899.9) and the macros fill the base's core
# to 49.9% at the start, so the planned figure stays the base's.
set flow(utilization) 0.50

# Timing report by group of paths, each with the cells that its paths start
# from and end at, as instance or pin patterns ("inputs" and "outputs" for ports
# with a budget, empty for any)
set flow(timing_groups) {
    wait_product       {}                           {u_meter.u_wait.* u_meter.m8_wait_*}
    refill_product     {}                           {u_meter.u_refill.*}
    token_clamp        {}                           {u_meter.m5_clamp_* u_meter.m5_floor*}
    token_loop         {}                           {u_meter.m5_*tokens*}
    bucket_elapsed     {*u_bucket_ram*.u_macro}     {u_meter.m3_elapsed*}
    due_slot_search    {u_calendar.l0_bits* u_calendar.u_bound.mask* u_calendar.above_current*
                        u_calendar.clear_current*} {u_calendar.drain_slot* u_calendar.current_slot*}
    drain_loop         {}                           {*u_next_ram.u_macro/raddr_in*}
    input_ports        inputs                       {}
    output_ports       {}                           outputs
    all                {}                           {}
}
# The due-slot search keeps this much of the period free at SS on the final layout,
# as the grade's layout constraints do
set flow(search_reserve) 60

# Clock tree
# One tree net of the grade left 69.8 ps at SS on its pins after routing (10 pins),
# so a net whose estimated slew passes 60 ps is split as on the derivative
set flow(clock_split_slew) 60
