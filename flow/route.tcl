# Detailed routing
source flow/setup.tcl
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set reports [file dirname $::env(FLOW_OUTPUT)]

# Count the markers of a router's report
proc route_markers {path} {
    set report [open $path]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}

# Route on the tracks, and go on from the wires while markers are left
# A call that leaves knots says so, and the next call starts from its wires.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
for {set call 2} {$call <= 3 && [route_markers $reports/route_drc.rpt] > 0} {incr call} {
    puts "route: [route_markers $reports/route_drc.rpt] markers left, routing call $call"
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}

# Check antennas
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations"

# Save the stage before extraction, which drops the router's patches
save_stage

# Time the stage on extracted wires
extract_wires
source flow/report.tcl
