# Arrival at each net that the change reads, and the time left at each data input that it drives
source flow/corner.tcl
read_corner ss
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set period [expr {[get_property [get_clocks clk] period]}]

set source [open $::env(LP_ECO_BINDINGS)]
set bindings [split [string trim [read $source]] "\n"]
close $source

# Give a pin's latest arrival, rising or falling, in ps
proc latest {pin} {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

set sdc [open $::env(LP_ECO_SDC) w]
puts $sdc "create_clock -name clk -period [format %.1f $period]"

# Inputs arrive when their driver's output does
foreach entry $bindings {
    lassign [split $entry "\t"] side port name
    if {$side ne "input"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal-eco: no net $name" }
    set arrival ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set arrival [latest [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    if {$arrival eq ""} { error "metal-eco: net $name has no driver" }
    puts $sdc [format "set_input_delay -clock clk %.1f \[get_ports %s\]" $arrival $port]
    puts [format "metal-eco: %-22s arrives at %6.1f ps" $port $arrival]
}

# Outputs must reach their register a setup time and the wire margin before its clock, or reach a
# logic pin by the time that its worst path leaves there
# The drain's loop through the window end's loads spans several islands, so it gets a margin of its own.
foreach entry $bindings {
    lassign [split $entry "\t"] side port target
    if {$side ne "output"} continue
    set instance [file dirname $target]
    set margin [expr {[string match window_load* $port] ? $::env(LP_ECO_LOOP_MARGIN) : $::env(LP_ECO_WIRE_MARGIN)}]
    if {[llength [get_pins -quiet "$instance/CLK"]]} {
        set clock [get_property [get_pins "$instance/CLK"] arrival_max_rise]
        set delay [expr {$::env(LP_ECO_SETUP) + $margin - $clock}]
    } else {
        set pin [get_pins $target]
        set slack [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
        set delay [expr {$period - ([latest $pin] + $slack - $margin)}]
    }
    puts $sdc [format "set_output_delay -clock clk %.1f \[get_ports %s\]" $delay $port]
    puts [format "metal-eco: %-22s needed by %6.1f ps" $port [expr {$period - $delay}]]
}
close $sdc
