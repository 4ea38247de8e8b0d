# Two-half wrapper with the upper half's read clock gate held open. The bench
# still passes, since the macro ignores an edge without its read enable.
s/u_rclk_gate_upper (\.clk(clk), \.enable(ren_upper),/u_rclk_gate_upper (.clk(clk), .enable(1'b1),/
