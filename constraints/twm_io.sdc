# Gniezno-TWM ports, derates and exceptions, in ps and fF

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Timing derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have only a typical view, so they get twice the cells' derate. Their
# masters are found by the Liberty memory group, since the levels use different ones.
set macro_masters [get_lib_cells -of_objects [get_cells -hierarchical -filter "is_memory==1" *]]
set_timing_derate -early 0.90 -cell_delay $macro_masters
set_timing_derate -late 1.10 -cell_delay $macro_masters

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk: descriptor ingress, west
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 445 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 445 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# clk: release to transmit DMA, east
set_input_delay {*}$outside -max 555 [get_ports rel_ready]
set_input_delay {*}$outside -min 0 [get_ports rel_ready]
set_output_delay {*}$outside -max 555 [get_ports {rel_valid rel_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rel_valid rel_data[*]}]

# clk: timestamp, east
set_input_delay {*}$outside -max 390 [get_ports {ts_now[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ts_now[*]}]

# clk: pass-through bus, north to south, and its credit return
set_input_delay {*}$outside -max 610 [get_ports {ptn_data[*] ptn_side[*] pts_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ptn_data[*] ptn_side[*] pts_credit[*]}]
set_output_delay {*}$outside -max 500 [get_ports {pts_data[*] pts_side[*] ptn_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pts_data[*] pts_side[*] ptn_credit[*]}]

# hclk: AHB-Lite slave, west
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$outside -max 900 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 900 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Clock-domain crossing between clk and hclk
# The toggle handshakes pass two-flop synchronizers, so only a bounded wire delay is needed
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The two clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
