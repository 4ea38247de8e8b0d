# Due-slot search slowed below its reserve: 4 fF more on each net of its worst path

set ends [get_pins {u_calendar.drain_slot*/D u_calendar.current_slot*/D}]
if {![llength $ends]} { error "case: no due-slot search endpoint found" }
set path [lindex [find_timing_paths -path_delay max -to $ends] 0]
set nets {}
foreach point [$path points] {
    set pin [$point pin]
    if {[get_property $pin direction] eq "output"} { lappend nets [get_nets -of_objects $pin] }
}
puts "case: 4 fF added to each of [llength $nets] nets on the worst due-slot search path"
foreach net $nets { set_load 4 $net }
