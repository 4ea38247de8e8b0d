# One-corner session
source flow/settings.tcl

# Read one corner alone, with the macros' typical views, then the layout and its parasitics
# A session with several corners loaded gives a generated view or a latency
# report the slow corner's delays, so each corner gets a session of its own.
proc read_corner {corner} {
    define_corners $corner
    foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
    read_db $::env(FLOW_INPUT)
    read_spef $::env(FLOW_SPEF)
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
