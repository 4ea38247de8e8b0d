# Late derate on one macro's clock-to-output arc at the slow corner
source flow/corner.tcl
read_corner ss
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set macro $::env(DERATE_MACRO)
set clock_pin [get_pins $macro/rclk]
if {[llength $clock_pin] != 1} {
    puts "DERATE FAIL: no macro $macro with a pin rclk"
    exit 1
}

# Read the delay in the timing view of the first read data pin that drives a net
set data_pin ""
for {set bit 0} {$bit < 64 && $data_pin eq ""} {incr bit} {
    set pin [get_pins $macro/rdata_out\[$bit\]]
    if {![llength [get_nets -quiet -of_objects $pin]]} continue
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path eq ""} continue
    with_output_to_variable text { report_dcalc -from $clock_pin -to $pin -max -digits 2 }
    if {[regexp {Delay = ([0-9.]+)} $text -> view_delay]} { set data_pin $pin }
}
if {$data_pin eq ""} {
    puts "DERATE FAIL: no arc delay from rclk to a connected read data pin of $macro"
    exit 1
}

# Take the same arc's delay on the worst path through it, from the clock's arrival at the macro
set clock_arrival [get_property $clock_pin arrival_max_rise]
set path_delay ""
foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $data_pin]} {
        set path_delay [expr {[get_property $point arrival] - $clock_arrival}]
    }
}
if {$path_delay eq ""} {
    puts "DERATE FAIL: no path through [get_full_name $data_pin]"
    exit 1
}
report_checks -through $data_pin -path_delay max -format full_clock_expanded -digits 2

# Compare both with the level's derate
set ratio [expr {$path_delay / $view_delay}]
puts [format "derate: %s (%s) rclk to %s, %.2f ps in the view, %.2f ps on the path, %.3f" \
    $macro [get_property [get_cells $macro] ref_name] [get_property $data_pin lib_pin_name] $view_delay $path_delay $ratio]
if {abs($ratio - $::env(DERATE_LATE)) > 0.001} {
    puts "DERATE FAIL: the arc carries a late derate of [format %.3f $ratio], not $::env(DERATE_LATE)"
    exit 1
}
puts "derate: pass, late derate $::env(DERATE_LATE) applied"
