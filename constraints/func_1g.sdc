# Gniezno-TWM speed grade twm_1g, functional mode, in ps and fF

# Core clock, 1.0 GHz
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock, 500 MHz
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode low selects the synchronized resets
set_case_analysis 0 [get_ports test_mode]

source constraints/twm_io.sdc

# Asynchronous resets
# rst_n and hresetn enter two-flop synchronizers, so their arrival is bounded rather than timed to a clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The reset ports have no clock, so no hold check applies
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Scan chains, eight on clk and the last one on hclk
# Scan ports carry nothing with scan_en low, but keep the west edge's budget so that every port is timed
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 445 $scan_core
set_input_delay {*}$outside -min 0 $scan_core
set_output_delay {*}$outside -max 445 $scan_core_out
set_output_delay {*}$outside -min 0 $scan_core_out

set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 445 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 445 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]
