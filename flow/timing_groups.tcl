# Worst path by group at one corner, and the due-slot search against its reserve
#
# Each group in flow(timing_groups) names the cells that its paths start from and
# end at, as patterns of instance or pin names, or "inputs" and "outputs" for the
# ports; an empty pattern takes any. At the slow corners the report gives each
# group's worst setup path, and fails where a group matches nothing or where the
# due-slot search has less than flow(search_reserve) ps of slack. At the fast
# corner it gives the worst hold path of each group in flow(hold_groups).
source flow/corner.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_REPORTS)
file mkdir $out

read_corner $corner

# Time a layout without its clock trees with ideal clocks, as the flow does
set ideal [expr {[info exists ::env(FLOW_IDEAL_CLOCKS)] && $::env(FLOW_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
if {!$ideal} { set_propagated_clock [all_clocks] }
if {[info exists ::env(FLOW_CASE)]} {
    puts "timing: applying $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

# Pins of one side of a group: the output pins of the cells that paths start
# from, the data input pins of the cells that they end at, or the ports with
# a budget
proc group_pins {pattern side} {
    global flow
    if {$pattern in {inputs outputs}} {
        set ports {}
        foreach port [expr {$pattern eq "inputs" ? [all_inputs] : [all_outputs]}] {
            if {[get_full_name $port] ni $flow(unbudgeted_ports)} { lappend ports $port }
        }
        return $ports
    }
    set direction [expr {$side eq "from" ? "output" : "input"}]
    set pins {}
    foreach name $pattern {
        foreach pin [get_pins -quiet [expr {[string match */* $name] ? $name : "$name/*"}]] {
            if {[get_property $pin direction] ne $direction} continue
            if {$side eq "to" && [get_property $pin is_clock]} continue
            lappend pins $pin
        }
    }
    return $pins
}

set failures 0
set search_slack ""
set hold [expr {$corner eq "ff"}]
set groups [expr {$hold ? ([info exists flow(hold_groups)] ? $flow(hold_groups) : {}) : $flow(timing_groups)}]
set delay [expr {$hold ? "min" : "max"}]
if {![llength $groups]} { puts "TIMING FAIL: no groups for $corner"; incr failures }
puts [format "%-18s %9s  %s" group slack_ps "worst [expr {$hold ? {hold} : {setup}}] path"]
foreach {group from to} $groups {
    set args {}
    if {$from ne ""} {
        set pins [group_pins $from from]
        if {![llength $pins]} { puts "TIMING FAIL: group $group starts at nothing ($from)"; incr failures; continue }
        lappend args -from $pins
    }
    if {$to ne ""} {
        set pins [group_pins $to to]
        if {![llength $pins]} { puts "TIMING FAIL: group $group ends at nothing ($to)"; incr failures; continue }
        lappend args -to $pins
    }
    set paths [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
    if {![llength $paths]} { puts "TIMING FAIL: group $group has no timed path"; incr failures; continue }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    puts [format "timing: %-18s %9.1f  %s -> %s" $group $slack $start $end]
    report_checks -path_delay $delay {*}$args -format full_clock_expanded -digits 1 > $out/group_${group}_${mode}_$corner.rpt
    if {$group eq "due_slot_search"} { set search_slack $slack }
}

# The due-slot search keeps its reserve below the period at the slow corner
if {!$hold && $search_slack eq ""} {
    puts "TIMING FAIL: no group named due_slot_search"
    incr failures
} elseif {!$hold && $search_slack < $flow(search_reserve)} {
    puts [format "TIMING FAIL: the due-slot search has %.1f ps, less than its reserve of %s ps" $search_slack $flow(search_reserve)]
    incr failures
} elseif {!$hold} {
    puts [format "timing: the due-slot search keeps %.1f ps, its reserve is %s ps" $search_slack $flow(search_reserve)]
}
puts [format "timing: %s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
if {$failures} {
    puts "TIMING $mode $corner: $failures failures"
    exit 1
}
