# Timing report at the slow corner
set reports [file dirname $::env(FLOW_OUTPUT)]

# Report the worst paths
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/hold_paths.rpt

# Report each one-cycle loop apart
foreach {loop pattern} $flow(loops) {
    set ends [get_pins -quiet $pattern]
    if {![llength $ends]} { set ends [get_pins -quiet $pattern/D] }
    if {![llength $ends]} {
        puts "timing: $loop has no endpoint matching $pattern"
        continue
    }
    report_checks -path_delay max -corner ss -to $ends -format full_clock_expanded -digits 1 > $reports/loop_$loop.rpt
    set path [lindex [find_timing_paths -path_delay max -corner ss -to $ends] 0]
    puts [format "timing: %s slack %.1f ps" $loop [expr {[$path slack] * 1e12}]]
}

set wns [worst_slack -max -corner ss]
set tns [total_negative_slack -max -corner ss]
set hold [worst_slack -min -corner ff]
puts [format "timing: worst setup slack %.1f ps, TNS %.1f ps at ss; worst hold slack %.1f ps at ff" $wns $tns $hold]
