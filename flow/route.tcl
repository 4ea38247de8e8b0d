# Detailed routing
source flow/setup.tcl
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set reports [file dirname $::env(FLOW_OUTPUT)]

# Route on the tracks and check antennas
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations"

# Save the stage before extraction, which drops the router's patches
save_stage

# Time the stage on extracted wires
extract_wires
source flow/report.tcl
