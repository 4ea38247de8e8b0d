# Timing model and abstract for hand-off
source flow/corner.tcl
set corner $::env(FLOW_CORNER)
read_corner $corner

# Read the functional constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the model,
# which makes hold look better at the level above than it is.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Write the timing model of this corner
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $flow(top) $::env(FLOW_OUTPUT)_$corner.lib
puts "handoff: timing model at $corner"

# Record the clock insertion that the model carries
report_clock_latency -digits 1 > $::env(HANDOFF_REPORTS)/clock_latency_$corner.rpt
foreach clock {clk hclk} {
    puts [format "handoff: %s at %s, mean register clock arrival %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}

# Write the abstract once, from the slow-corner session
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
    puts "handoff: abstract LEF"
}
