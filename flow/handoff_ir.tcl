# Power and static drop for hand-off
source flow/corner.tcl
set corner $::env(FLOW_CORNER)
set reports $::env(HANDOFF_REPORTS)
read_corner $corner

# Set wire values as the flow does, since the kit gives M8 and M9 no resistance
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.6e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.6e-1

# Read the functional constraints
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Annotate the workload's activity at registers, clock gates, macro outputs and inputs
set activities [open $::env(HANDOFF_ACTIVITY)]
set annotated 0
while {[gets $activities line] >= 0} {
    lassign $line kind name activity duty
    if {$kind eq "port"} {
        set_power_activity -input_ports [get_ports $name] -activity $activity -duty $duty -clock clk
    } else {
        set_power_activity -pins [get_pins $name] -activity $activity -duty $duty -clock clk
    }
    incr annotated
}
close $activities
puts "handoff: $annotated pins annotated with the workload's activity"

# Add the specification's macro power to what Liberty gives each macro
if {![llength $::env(HANDOFF_MACRO_MW)]} { error "handoff: no macro power given" }
set scene [lindex [sta::scenes] 0]
set macros {}
set added 0.0
foreach {master milliwatts} $::env(HANDOFF_MACRO_MW) {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
        set liberty [lindex [sta::instance_power $inst $scene] 3]
        set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$liberty + $milliwatts * 1e-3}] -corner $corner
        set added [expr {$added + $milliwatts}]
        lappend macros $inst
    }
}
puts [format "handoff: %.1f mW added to the Liberty power of %d macros" $added [llength $macros]]
report_power -digits 4 > $reports/power_$corner.rpt
report_power -instances $macros -digits 4 >> $reports/power_$corner.rpt
set total [expr {[lindex [sta::design_power $scene] 3] * 1e3 + $added}]
set summary [open $reports/power_$corner.rpt a]
set each [join [lmap {master milliwatts} $::env(HANDOFF_MACRO_MW) { format "%s mW for each %s" $milliwatts $master }] ", "]
puts $summary [format "\nThe static drop adds %.1f mW to the macros above (%s), %.1f mW in all." $added $each $total]
close $summary

# Feed each rail along its supply pins, the M9 straps, at steps of one strap width
set supply 0.7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {net volts} [list VDD $supply VSS 0.0] {
    set sources [open $::env(HANDOFF_WORK)/$net.vsrc w]
    set points 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} continue
                set width [expr {[$box getDX] / double($dbu)}]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set bottom [expr {[$box yMin] / double($dbu)}]
                set top [expr {[$box yMax] / double($dbu)}]
                for {set y [expr {$bottom + $width / 2}]} {$y <= $top - $width / 2} {set y [expr {$y + $width}]} {
                    puts $sources [format "%.3f, %.3f, %.3f, %.2f" $x $y $width $volts]
                    incr points
                }
            }
        }
    }
    close $sources
    puts "handoff: $net fed at $points points on its M9 pins"

    # Solve the rail and keep the tool's report
    tee -file $reports/ir_$net.rpt [list analyze_power_grid -net $net -corner $corner \
        -vsrc $::env(HANDOFF_WORK)/$net.vsrc -voltage_file $::env(HANDOFF_WORK)/$net.voltage.csv]

    # List the cells that see the largest drop, leaving out fill and taps, which draw no current
    set pins [open $::env(HANDOFF_WORK)/$net.voltage.csv]
    gets $pins
    set drops {}
    while {[gets $pins line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set type [[[$block findInst $inst] getMaster] getType]
        if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        lappend drops [list [expr {abs($voltage - $volts) * 1e3}] $inst $x $y]
    }
    close $pins
    set drops [lsort -real -decreasing -index 0 $drops]
    set report [open $reports/ir_$net.rpt a]
    puts $report "\nLargest drop at the supply pins of [llength $drops] cells and macros, mV"
    foreach entry [lrange $drops 0 19] {
        puts $report [format "%8.3f  %-50s (%s, %s)" {*}$entry]
    }
    close $report
    set worst [lindex $drops 0 0]
    puts [format "handoff: %s drop %.2f mV, %.2f%% of the supply, at %s" $net $worst [expr {$worst / $supply / 10}] [lindex $drops 0 1]]
}
