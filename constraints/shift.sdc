# Gniezno-TWM scan shift mode, in ps and fF

# Both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset ports drive the logic past both synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/twm_io.sdc

# Scan chains, eight on clk and the last one on hclk
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 $scan_core
set_input_delay {*}$outside -min 0 $scan_core
set_output_delay {*}$outside -max 2000 $scan_core_out
set_output_delay {*}$outside -min 0 $scan_core_out

set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]

# Shift mode: the tester holds both resets inactive
# With test_mode high the reset ports would reach the registers and the handshake outputs past the
# synchronizers, but the tester keeps them high for the whole shift, so they are constants here
set_case_analysis 1 [get_ports {rst_n hresetn}]
