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
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# Extract and time the final layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
foreach corner $flow(corners) { read_spef -corner $corner $::env(FLOW_OUTPUT).spef }
source flow/report.tcl
