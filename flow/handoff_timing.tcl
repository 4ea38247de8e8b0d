# Timing reports for hand-off
source flow/corner.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set reports $::env(HANDOFF_REPORTS)
read_corner $corner

# Read the mode's constraints as they are signed off
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Report the worst setup and hold paths of each path group, worst first
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/hold_${mode}_$corner.rpt

# Summarize slack for the results table
set setup [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set summary [open $reports/slack_${mode}_$corner.txt w]
puts $summary [format "%-6s %-6s %9.1f %9.1f %9.1f" $mode $corner $setup $tns $hold]
close $summary
puts [format "handoff: %s at %s, setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps" $mode $corner $setup $tns $hold]

# Write the mode's constraints once, resolved against this layout
if {$corner eq "ss"} {
    write_sdc -digits 4 $::env(FLOW_OUTPUT).sdc
    puts "handoff: $mode constraints"
}
