# Congestion map of the first global route
source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Route the placement again with the same layers and capacity cuts
# The router draws no picture, so the open tool's own global router stands in
# on the same placement to fill the heat map.
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
foreach {layer share} $flow(route_adjustments) { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_iterations $flow(route_iterations)

# Draw the heat map over the whole die
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -resolution $::env(FLOW_RESOLUTION) $::env(FLOW_IMAGE)
exit
