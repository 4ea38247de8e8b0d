# Scan chain on hclk with one flop clocked from clk

# Clock one AHB-Lite flop from the clk port
/^ *SDFH[^ ]* \\u_ahb\.hrdata_q\[20\]/,/;/s/\.CLK([^)]*)/.CLK(clk)/
