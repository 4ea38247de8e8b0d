# Repair on the routed database
source flow/setup.tcl
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set block [ord::get_db_block]
set mode $::env(FLOW_MODE)

# Extract the routed wires and give the worst setup and hold slack over both corners
proc extract_and_time {} {
    extract_wires
    list [worst_slack -max] [worst_slack -min]
}

# Collect the drivers in a clock tree whose loads see more slew than the bound
proc slow_clock_drivers {limit} {
    set drivers {}
    foreach port {clk hclk} {
        foreach net [fanout_nets [[[ord::get_db_block] findBTerm $port] getNet] {^(BUF|INV|CKINV|ICG)}] {
            set driver [slow_net_driver $net $limit]
            if {$driver ne ""} { lappend drivers $driver }
        }
    }
    return $drivers
}

# Collect the buffers and inverters whose loads see more slew than the bound
proc slow_data_drivers {limit} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [slow_net_driver $net $limit]
        if {$driver ne "" && [regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} { lappend drivers $driver }
    }
    return $drivers
}

# Give a buffer or inverter the next drive strength of its kind
proc grow_cell {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x([0-9]+)(f?)_(ASAP7_75t_.*)$} $name all kind size tail suffix]} { return 0 }
    foreach next {2 3 4 5 6 8 10 11 12 13 16 24} {
        if {$next <= $size} continue
        foreach candidate [list ${kind}x${next}${tail}_$suffix ${kind}x${next}_$suffix ${kind}x${next}f_$suffix] {
            set master [[ord::get_db] findMaster $candidate]
            if {$master ne "NULL" && [$inst swapMaster $master]} { return 1 }
        }
    }
    return 0
}

lassign [extract_and_time] setup hold
puts [format "eco: %s before repair, setup %.1f ps, hold %.1f ps" $mode $setup $hold]

# Count the pins of the test-input trees over Liberty's slew or load limit
# The case analysis is lifted for the count, as for the repair below, because
# these nets switch on the tester and sign-off holds them to the same limits.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
unset_case_analysis [get_ports {scan_en test_mode}]
set tree_pins {}
foreach port {scan_en test_mode} {
    foreach net [fanout_nets [[$block findBTerm $port] getNet] {^(BUF|INV|HB)}] {
        foreach iterm [$net getITerms] {
            dict set tree_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
        }
    }
}
sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
set over {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && [dict exists $tree_pins [string map {\\ {}} $pin]]} {
        dict set over $pin 1
    }
}
puts "eco: $mode [dict size $over] of [dict size $tree_pins] test-input tree pins over their slew or load limit"
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# Repair at least once for slew and load, and again while setup misses its margin
# Sign-off's extraction reads a few picoseconds off this one, so a path left at
# +1 ps here failed there.
for {set round 1} {$round <= $flow(eco_rounds) && ($round == 1 || $setup < $flow(eco_setup_margin) || $hold < 0)} {incr round} {
    # Repair slew, setup and hold, then legalize
    set old_shapes [net_shapes]
    set instances [llength [$block getInsts]]
    global_route -start_incremental

    # Free the test inputs while repairing slew and load
    # Case analysis holds scan_en and test_mode constant in each mode, so timing
    # sees no slew on their trees, but they switch on the tester around every
    # shift and sign-off holds those nets to Liberty's limit too.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $flow(eco_slew_margin) -cap_margin $flow(eco_cap_margin)

    # Grow the drivers of nets that are still near Liberty's slew limit
    set grown 0
    for {set step 0} {$step < 4} {incr step} {
        set slow [slow_data_drivers $flow(eco_data_slew)]
        if {![llength $slow]} break
        foreach driver $slow { incr grown [grow_cell $driver] }
    }
    puts "eco: $mode round $round grew data drivers $grown times"
    set_case_analysis $test_value [get_ports {scan_en test_mode}]

    # Grow each clock driver whose loads are slow, by one size
    set grown 0
    foreach driver [slow_clock_drivers $flow(eco_clock_slew)] {
        set name [[$driver getMaster] getName]
        if {![dict exists $flow(clock_growth) $name]} continue
        $driver swapMaster [[ord::get_db] findMaster [dict get $flow(clock_growth) $name]]
        incr grown
    }
    puts "eco: $mode round $round grew $grown clock drivers"

    # Swap the cells of every failing path to the fastest threshold
    # Setup repair here may only grow cells and add buffers, because its threshold
    # swaps and downsizing are made for this mode alone and slowed the other mode's
    # paths by up to 300 ps.
    set swapped 0
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200] {
        foreach pin [[$end path] pins] {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} continue
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} fast]} continue
            set master [[ord::get_db] findMaster $fast]
            if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
        }
    }
    puts "eco: $mode round $round swapped $swapped cells to SLVT"
    repair_timing -setup -setup_margin $flow(eco_setup_margin) -skip_size_down -skip_vt_swap -skip_pin_swap -skip_buffer_removal
    repair_timing -hold -hold_margin $flow(eco_hold_margin)

    detailed_placement
    check_placement -verbose

    # Route again every net whose pins changed or moved
    set changed [unroute_changed $old_shapes]
    global_route -end_incremental
    detailed_route -output_drc [file dirname $::env(FLOW_OUTPUT)]/eco_${mode}_drc.rpt -verbose 1

    lassign [extract_and_time] setup hold
    puts [format "eco: %s round %d added %d instances, routed %d nets again, setup %.1f ps, hold %.1f ps" $mode $round \
        [expr {[llength [$block getInsts]] - $instances}] $changed $setup $hold]
}

# Save the stage
save_stage 0
