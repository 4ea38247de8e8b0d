# Slack of one mode at one corner
source flow/corner.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

# Read one corner, the layout and its constraints
read_corner $corner
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Report the worst paths and each one-cycle loop
set out $::env(FLOW_REPORTS)
file mkdir $out
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out/hold_${mode}_$corner.rpt
foreach {loop pattern} $flow(loops) {
    set ends [get_pins -quiet $pattern]
    if {![llength $ends]} { set ends [get_pins -quiet $pattern/D] }
    if {![llength $ends]} { error "timing: $loop has no endpoint matching $pattern" }
    report_checks -path_delay max -to $ends -format full_clock_expanded -digits 1 > $out/loop_${loop}_${mode}_$corner.rpt
    set path [lindex [find_timing_paths -path_delay max -to $ends] 0]
    puts [format "timing: %s %s %s slack %.1f ps" $mode $corner $loop [expr {[$path slack] * 1e12}]]
}
puts [format "timing: %s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
