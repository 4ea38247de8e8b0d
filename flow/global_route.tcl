# Global routing
source flow/setup.tcl
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set_wire_rc -clock -layer $flow(clock_wire_layer)
set reports [file dirname $::env(FLOW_OUTPUT)]

# Route once and keep the congestion of this first route
foreach {layer share} $flow(route_adjustments) { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_iterations $flow(route_iterations) -congestion_report_file $reports/congestion.rpt -verbose
write_def $::env(FLOW_OUTPUT).first.def

# Repair setup and hold on the routed estimates
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement -verbose

# Route the repaired cells again
global_route -congestion_iterations $flow(route_iterations) -verbose
puts "route: [llength [[ord::get_db_block] getInsts]] instances after global routing"

# Save the stage
save_stage

# Time the stage
estimate_parasitics -global_routing
source flow/report.tcl
