# Clock trees and repair
source flow/setup.tcl
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set_wire_rc -clock -layer $flow(clock_wire_layer)
set block [ord::get_db_block]

# Buffer every port, keeping the pass-through buffers in their bands
buffer_ports -inputs -outputs -buffer_cell $flow(port_buffer)
set banded 0
foreach side {north south} prefix {ptn_ pts_} {
    set region [$block findRegion passthru_$side]
    foreach bterm [$block getBTerms] {
        if {![string match ${prefix}* [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [$inst getRegion] eq "NULL"} {
                $region addInst $inst
                incr banded
            }
        }
    }
}
puts "ports: $banded port buffers kept in the pass-through bands"

# Take the macros' clock pins off the clock nets
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the registers, so they are hung on the register tree afterwards.
set clock_nets {}
foreach port {clk hclk} { lappend clock_nets [[$block findBTerm $port] getNet] }
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] in $clock_nets} {
            lappend macro_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# Give the clock gates more drive
# Each gate drives the root buffer of its own subtree, and the RTL's ICGx1 left
# 72 ps of slew on that pin at the slow corner.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
    if {[$inst swapMaster [[ord::get_db] findMaster $flow(clock_gate_cell)]]} { incr gates }
}
puts "cts: $gates clock gates resized to $flow(clock_gate_cell)"

# Build both trees
clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf $flow(clock_root_buffer) \
    -sink_clustering_size $flow(clock_cluster_size) -sink_clustering_max_diameter $flow(clock_cluster_diameter) \
    -max_skew $flow(clock_max_skew) -max_slew $flow(clock_max_slew) -apply_ndr none \
    -distance_between_buffers $flow(clock_buffer_distance)

# Collect the leaf nets of a clock tree, with the centre of their register pins
proc leaf_nets {root} {
    set leaves {}
    foreach net [fanout_nets $root {^(BUF|INV|CKINV)}] {
        set flops 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] - x y
            incr flops
            incr sum_x $x
            incr sum_y $y
        }
        if {$flops} { lappend leaves [list $net [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]] }
    }
    return $leaves
}

# Hang each macro on the parent of its nearest leaf, through a buffer of its own
# A macro clock pin loads 25 fF, as much as forty register clock pins, so a leaf
# that took the pins directly went to 150 ps of slew. The parent and the buffer
# give the macro about the latency of the leaf.
set leaves {}
set macros {}
foreach {iterm net} [concat {*}$macro_pins] { dict lappend macros [[$iterm getInst] getName] [list $iterm $net] }
set dbu [$block getDbUnitsPerMicron]
dict for {name pins} $macros {
    lassign [lindex $pins 0] iterm net
    if {![dict exists $leaves [$net getName]]} { dict set leaves [$net getName] [leaf_nets $net] }
    lassign [$iterm getAvgXY] - x y
    set best ""
    set best_distance inf
    foreach leaf [dict get $leaves [$net getName]] {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no leaf of [$net getName] for $name" }
    foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} { set parent_net [[[$driver getInst] findITerm A] getNet] }
    }
    set loads {}
    foreach pin $pins {
        lassign $pin iterm -
        $iterm connect $parent_net
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell $flow(macro_clock_buffer) -load_pins $loads -location $location -buffer_name macro_clkbuf

    # Give the parent's driver one size more for the added buffer
    set sizes [concat $flow(clock_buffers) $flow(clock_root_buffer)]
    foreach iterm [$parent_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set index [lsearch $sizes [[$driver getMaster] getName]]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        }
    }
    puts [format "cts: %s on %s through its own buffer, %.1f um from leaf %s" $name [$parent_net getName] \
        [expr {$best_distance / double($dbu)}] [$best getName]]
}

# Read the constraints again against the built tree
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Repair setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement -verbose
puts "cts: [llength [$block getInsts]] instances placed"

# Save the stage
save_stage

# Time the stage
estimate_parasitics -placement
source flow/report.tcl
report_clock_skew -setup -corner ss > [file dirname $::env(FLOW_OUTPUT)]/clock_skew.rpt
report_clock_skew -hold -corner ff >> [file dirname $::env(FLOW_OUTPUT)]/clock_skew.rpt
