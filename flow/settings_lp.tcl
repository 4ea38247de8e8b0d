# Low-power revision twm_lp settings: the base's outline and clock, gated macro clocks and spare cells

# Floorplan
# The base's die, rows, macros, bands and grid
set flow(utilization) 0.50

# Spare cells
# Islands are seeded until every logic cell and pin is within the radius of a centre. Each
# holds the set below, and the calendar and meter islands the extra set too. The
# kit has no 2:1 multiplexer, so AO22 with an inverter serves as one.
set flow(spare_radius) 18
set flow(spare_rounds) 3
set flow(spare_island_rows) 4
set flow(spare_skip_cells) {^(TAPCELL|FILLER|DECAP|TIE)}
set flow(spare_weighted_units) {u_calendar u_meter}
set flow(spare_tie) TIELOx1_ASAP7_75t_R
set flow(spare_island) {
    INVx2_ASAP7_75t_R   inv   1
    BUFx2_ASAP7_75t_R   buf   1
    NAND2x1_ASAP7_75t_R nand2 1
    NOR2x1_ASAP7_75t_R  nor2  1
    AND2x2_ASAP7_75t_R  and2  1
    OR2x2_ASAP7_75t_R   or2   1
    XOR2x1_ASAP7_75t_R  xor2  1
    AO22x1_ASAP7_75t_R  ao22  1
    AO21x1_ASAP7_75t_R  ao21  1
    OA21x2_ASAP7_75t_R  oa21  1
    SDFHx1_ASAP7_75t_R  flop  2
}
set flow(spare_island_extra) {
    INVx2_ASAP7_75t_R   inv   1
    NAND2x1_ASAP7_75t_R nand2 1
    NOR2x1_ASAP7_75t_R  nor2  1
}

# Clock tree
# Each macro clock gate is sized, or given a buffer, for the kit's 60 ps bar at
# the macro's clock pin at SS; both gates of a macro hang behind their feed buffer
# on the parent of its nearest leaf, as the base's macro buffer does
set flow(macro_clock_gates) 1
# Each macro's gates get a feed buffer of their own, as on the register-file derivative,
# since without it the gates' clock pins reached 97.6 ps of slew at SS on the repaired layout
set flow(macro_gate_feed) BUFx6f_ASAP7_75t_L
set flow(macro_gate_cells) {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set flow(macro_gate_slew) 50
set flow(macro_gate_buffer) BUFx12f_ASAP7_75t_L
# The routed repair may grow a macro gate past the base's largest gate
lappend flow(clock_growth) ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L

# Timing report by group of paths at every stage, setup at SS and hold at FF, with
# the cells that its paths start from and end at ("inputs" and "outputs" for
# ports, empty for any)
set flow(timing_groups) {
    token_loop         {}                           {u_meter.m5_*tokens*}
    due_slot_search    {u_calendar.l0_bits* u_calendar.u_bound.mask* u_calendar.above_current*
                        u_calendar.clear_current*} {u_calendar.drain_slot* u_calendar.current_slot*}
    drain_loop         {}                           {*u_next_ram.u_macro/raddr_in*}
    bucket_elapsed     {*u_bucket_ram*.u_macro}     {u_meter.m3_elapsed*}
    all                {}                           {}
}
set flow(search_reserve) 60
set flow(hold_groups) {
    macro_inputs       {}                           {*.u_macro}
    all                {}                           {}
}
