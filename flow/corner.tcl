# One-corner session
source flow/settings.tcl

# Read one corner alone, with the macros' typical views, then the layout and its parasitics,
# extracted or, where FLOW_SPEF is "placement", estimated
# A session with several corners loaded gives a generated view or a latency
# report the slow corner's delays, so each corner gets a session of its own.
proc read_corner {corner} {
    define_corners $corner
    foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
    read_db $::env(FLOW_INPUT)

    # Estimate the wires of a layout before routing from its placement
    if {$::env(FLOW_SPEF) eq "placement"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.6e-1
        set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.6e-1
        set_wire_rc -clock -layer $::flow(clock_wire_layer)
        estimate_parasitics -placement
    } else {
        read_spef $::env(FLOW_SPEF)
    }
}

# Give the mean clock arrival at a clock's registers, midway between early and late
proc mean_clock_arrival {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    if {![llength $arrivals]} { error "no register is clocked by $clock" }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
