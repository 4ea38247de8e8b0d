# Flow checks for CI
source flow/settings.tcl
set mode $::env(FLOW_MODE)
set failures 0
proc fail {message} {
    puts "CHECK FAIL: $message"
    incr ::failures
}

# Record every object query of the constraints that finds nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ci_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [ci_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
source flow/setup.tcl
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
foreach query $unmatched { fail "$mode: constraint matches nothing: $query" }
puts "check: $mode constraints read, [llength $unmatched] queries matched nothing"

# List the endpoints without a constraint
estimate_parasitics -placement
sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match *:* $name]} continue
    set pins [ci_get_pins -quiet $name]
    if {![llength $pins]} { set pins [ci_get_ports -quiet $name] }
    if {![llength $pins]} continue
    if {[llength [find_timing_paths -path_delay max -to $pins]]} continue
    fail "$mode: unconstrained endpoint $name"
    incr open
}
puts "check: $mode has $open unconstrained endpoints"

if {$mode eq "func"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # Macros: placed, fixed, inside the core, on the row and site grid, apart
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) || ([$box yMin] - [$core yMin]) % round(0.27 * $dbu)} {
            fail "macro $name is off the site grid"
        }
    }
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set a [[lindex $macros $first] getBBox]
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set b [[lindex $macros $second] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
            }
        }
    }
    puts "check: [llength $macros] macros checked"

    # Supplies: every supply pin on its net, and each net one grid with block pins
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr loose
                if {$loose <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$loose > 10} { fail "[expr {$loose - 10}] more supply pins are not connected" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { fail "power grid of $net: $message" }
        if {![llength [[$block findNet $net] getBTerms]]} { fail "$net has no block pin" }
    }
    puts "check: supplies checked, $loose loose supply pins"
}

if {$failures} {
    puts "CHECK $mode: $failures failures"
    exit 1
}
puts "CHECK $mode: passed"
