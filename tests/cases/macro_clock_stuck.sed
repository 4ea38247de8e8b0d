# Register-file wrapper with its read clock gate held open: the read clock runs
# in every cycle, and the bench still passes, since the macro ignores an edge without ren
s/u_rclk_gate (\.clk(clk), \.enable(ren),/u_rclk_gate (.clk(clk), .enable(1'b1),/
