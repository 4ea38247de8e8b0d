# Fill and final views
source flow/setup.tcl
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill every gap in the rows and tie the fillers to the rails
filler_placement $flow(filler_masters)
global_connect
check_placement -verbose
set fillers 0
foreach inst [$block getInsts] { if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers } }
puts "finish: $fillers fillers placed"

# Save the final database, DEF and netlist
save_stage

# Extract and time the final layout
extract_wires
source flow/report.tcl
