# Metal-only early-release change on the low-power revision: its settings and the drain-position loop
source flow/settings_lp.tcl

# Timing report by group
# The drain position feeds its own comparison and select in one cycle
set flow(timing_groups) [linsert $flow(timing_groups) 0 \
    drain_position_loop {u_calendar.drain_slot*} {u_calendar.drain_slot*}]
