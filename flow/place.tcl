# Placement
source flow/setup.tcl
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# Place globally, add the spare islands where the level has them, and stitch the
# chains with the spare flops on them
global_placement -timing_driven -density $flow(place_density)
if {$flow(spare_radius) ne ""} { source flow/spares.tcl }
source flow/scan_stitch.tcl
write_db $::env(FLOW_OUTPUT).global.odb
write_def $::env(FLOW_OUTPUT).global.def

# Repair slew, load and fan-out, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
puts "place: [llength [[ord::get_db_block] getInsts]] instances placed"

# Save the stage
save_stage

# Time the placed design
estimate_parasitics -placement
source flow/report.tcl
