# Metal-only early-release change on the register-file derivative: its settings and the window-end loop
source flow/settings_rf64.tcl

# Timing report by group
# The held window end feeds its own comparison and select in one cycle
set flow(timing_groups) [linsert $flow(timing_groups) 0 \
    window_end_loop {u_calendar.u_bound.window_end*} {u_calendar.u_bound.window_end*}]
