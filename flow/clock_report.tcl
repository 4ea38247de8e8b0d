# Clock tree report
source flow/corner.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set failures 0
proc fail {message} {
    puts "CLOCK FAIL: $message"
    incr ::failures
}

# Read one corner, the layout and its constraints
read_corner $corner
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {[info exists ::env(FLOW_CASE)]} {
    puts "clock: applying $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

# Walk each clock from its port through buffers, inverters and gates to the sinks
proc clock_pins {port} {
    set tree {}
    set sinks {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                lappend tree $name
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            } else {
                lappend sinks $name
            }
        }
    }
    list $tree $sinks
}

# Collect the registers on port paths
set inputs {}
set outputs {}
foreach port [get_ports *] {
    if {[get_full_name $port] in $flow(unbudgeted_ports)} continue
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
}
puts "clock: $mode $corner [dict size $port_registers] registers on port paths"

set macro_clock_limit 10
foreach clock {clk hclk} {
    lassign [clock_pins $clock] tree sinks
    set period [get_property [get_clocks $clock] period]

    # Check the slew at every pin of the tree
    set worst_slew 0
    set worst_pin ""
    set over 0
    foreach name [concat $tree $sinks] {
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$slew > $flow(clock_slew_limit)} { incr over }
    }
    puts [format "clock: %s %s %s slew %.1f ps worst at %s, %d of %d pins over %d ps" $mode $corner $clock \
        $worst_slew $worst_pin $over [expr {[llength $tree] + [llength $sinks]}] $flow(clock_slew_limit)]
    if {$over} { fail "$mode $corner $clock: $over clock pins over $flow(clock_slew_limit) ps, worst $worst_pin" }

    # Measure the insertion delay at the registers, midway between early and late
    set latencies {}
    set macro_latencies {}
    set macro_pins {}
    foreach name $sinks {
        set pin [get_pins $name]
        set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_latencies $latency
            dict lappend macro_pins [$inst getName] $latency
        } elseif {[get_property $pin is_register_clock]} {
            dict set latencies [get_full_name [$pin instance]] $latency
        }
    }
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    puts [format "clock: %s %s %s insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps over %d registers" $mode $corner $clock \
        $early $late $mean [expr {$late - $early}] [llength $values]]
    if {[llength $macro_latencies]} {
        puts [format "clock: %s %s %s macros %.1f to %.1f ps" $mode $corner $clock \
            [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
    }

    # Check that each macro's read and write clocks arrive together
    # A read returns the word from before a write on the same edge only while both
    # clock pins see that edge at about the same time.
    set worst 0
    set worst_macro ""
    set over 0
    dict for {macro values} $macro_pins {
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {$spread > $worst} {
            set worst $spread
            set worst_macro $macro
        }
        if {$spread > $macro_clock_limit} { incr over }
    }
    if {[dict size $macro_pins]} {
        puts [format "clock: %s %s %s macro clock pins within %.1f ps of each other, worst %s, %d of %d macros over %d ps" \
            $mode $corner $clock $worst $worst_macro $over [dict size $macro_pins] $macro_clock_limit]
    }
    if {$over} { fail "$mode $corner $clock: $over macros with clock pins more than $macro_clock_limit ps apart, worst $worst_macro" }

    # Check the registers on port paths against the mean
    set limit [expr {$flow(port_skew_share) * $period}]
    set worst 0
    set worst_register ""
    set over 0
    set counted 0
    foreach {register latency} $latencies {
        if {![dict exists $port_registers $register]} continue
        incr counted
        set offset [expr {abs($latency - $mean)}]
        if {$offset > $worst} {
            set worst $offset
            set worst_register $register
        }
        if {$offset > $limit} { incr over }
    }
    puts [format "clock: %s %s %s port registers within %.1f ps of the mean, worst %s, %d of %d over %.1f ps" $mode $corner \
        $clock $worst $worst_register $over $counted $limit]
    if {$over} { fail "$mode $corner $clock: $over port registers more than $limit ps from the mean, worst $worst_register" }
}

if {$failures} {
    puts "CLOCK $mode $corner: $failures failures"
    exit 1
}
puts "CLOCK $mode $corner: passed"
