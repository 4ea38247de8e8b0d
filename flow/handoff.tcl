# Timing views and abstract for hand-off
source flow/settings.tcl
set corner $::env(FLOW_CORNER)

# Read one corner, the final layout and its parasitics
define_corners $corner
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(FLOW_INPUT)

# Read the constraints without the port drivers
# The timing model would count the slow-corner input driver into every arc, which
# hides hold at the level above.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# Write the timing model of this corner
write_timing_model -library_name twm_$corner -cell_name $flow(top) $::env(FLOW_OUTPUT)_$corner.lib
puts "handoff: timing model at $corner"

# Write the abstract once, from the slow-corner session
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
    puts "handoff: abstract LEF"
}
