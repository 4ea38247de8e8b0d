# Two-half wrapper with the upper read clock gate's test enable left open
s/^\( *twm_clock_gate u_rclk_gate_upper (.*\)\.test_enable(1'b0)/\1.test_enable()/
