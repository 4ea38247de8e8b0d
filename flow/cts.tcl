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

# Take the macros' clock sinks off the clock nets
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the registers, and a gate taken as an ordinary leaf sink would add its own
# delay to the macro's clock, so the macro clock pins, or on gated levels each
# macro's clock gates, are hung on the register tree afterwards.
set clock_nets {}
foreach port {clk hclk} { lappend clock_nets [[$block findBTerm $port] getNet] }
set macro_sinks {}
foreach inst [$block getInsts] {
    if {!$flow(macro_clock_gates)} {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] in $clock_nets} {
                dict lappend macro_sinks [$inst getName] [list $iterm [$iterm getNet]]
                $iterm disconnect
            }
        }
        continue
    }
    if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set macro ""
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro [$iterm getInst] }
    }
    if {$macro eq ""} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ni $clock_nets} { error "cts: [$inst getName] is clocked from [[$clock_pin getNet] getName]" }
    dict lappend macro_sinks [$macro getName] [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
}
set sink_count [llength [concat {*}[dict values $macro_sinks]]]
puts "cts: $sink_count macro clock [expr {$flow(macro_clock_gates) ? "gates" : "pins"}] of [dict size $macro_sinks] macros taken off the tree"

# Give the register clock gates more drive
# Each gate drives the root buffer of its own subtree, and the RTL's ICGx1 left
# 72 ps of slew on that pin at the slow corner.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    if {[$inst swapMaster [[ord::get_db] findMaster $flow(clock_gate_cell)]]} { incr gates }
}
puts "cts: $gates register clock gates resized to $flow(clock_gate_cell)"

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

# Hang each macro on the parent of its nearest leaf, through a buffer of its own,
# or on gated levels its gates side by side at its clock pins
# A macro clock pin loads 25 fF, as much as forty register clock pins, so a leaf
# that took the pins directly went to 150 ps of slew. The parent and the buffer
# give the macro about the latency of the leaf, and the gates of a macro keep its
# read and write clocks together. Where the level names a feed buffer, the gates
# hang behind one of their own, since two halves sharing one leaf left 73 to 80 ps
# of slew at their clock pins with the gates straight on the parent.
set leaves {}
set feed_index 0
set dbu [$block getDbUnitsPerMicron]
dict for {name sinks} $macro_sinks {
    set net [lindex $sinks 0 1]
    if {![dict exists $leaves [$net getName]]} { dict set leaves [$net getName] [leaf_nets $net] }
    if {$flow(macro_clock_gates)} {
        set pins {}
        foreach gate $sinks {
            foreach iterm [[[[lindex $gate 0] findITerm GCLK] getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
            }
        }
        set x 0
        set y 0
        foreach iterm $pins {
            lassign [$iterm getAvgXY] - pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
    } else {
        lassign [[lindex $sinks 0 0] getAvgXY] - x y
    }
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
    if {$flow(macro_clock_gates)} {
        set smallest [[ord::get_db] findMaster [lindex $flow(macro_gate_cells) 0]]
        set gate_net $parent_net
        set offset 0
        if {$flow(macro_gate_feed) ne ""} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(macro_gate_feed)] macro_clkbuf_[incr feed_index]]
            set gate_net [odb::dbNet_create $block [$buffer getName]_net]
            $gate_net setSigType CLOCK
            [$buffer findITerm A] connect $parent_net
            [$buffer findITerm Y] connect $gate_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set offset [[$buffer getMaster] getWidth]
        }
        foreach gate $sinks {
            set inst [lindex $gate 0]
            $inst swapMaster $smallest
            [$inst findITerm CLK] connect $gate_net
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            incr offset [$smallest getWidth]
        }
    } else {
        set loads {}
        foreach pin $sinks {
            lassign $pin iterm -
            $iterm connect $parent_net
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        insert_buffer -buffer_cell $flow(macro_clock_buffer) -load_pins $loads -location $location -buffer_name macro_clkbuf
    }

    # Give the parent's driver one size more for the added buffer or gates
    set sizes [concat $flow(clock_buffers) $flow(clock_root_buffer)]
    foreach iterm [$parent_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set index [lsearch $sizes [[$driver getMaster] getName]]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        }
    }
    puts [format "cts: %s on %s, %.1f um from leaf %s" $name [$parent_net getName] \
        [expr {$best_distance / double($dbu)}] [$best getName]]
}
if {$flow(macro_clock_gates)} { detailed_placement }

# Read the constraints again against the built tree
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Size each macro's gates together, one step at a time, until every clock pin of
# the macro meets the slew aim at SS; a buffer follows a gate that the largest
# size leaves short
if {$flow(macro_clock_gates)} {
    estimate_parasitics -placement
    set buffered 0
    dict for {name gates} $macro_sinks {
        foreach size $flow(macro_gate_cells) {
            foreach gate $gates { [lindex $gate 0] swapMaster [[ord::get_db] findMaster $size] }
            estimate_parasitics -placement
            set slew 0
            foreach gate $gates {
                set pins [get_pins -of_objects [get_nets [[[[lindex $gate 0] findITerm GCLK] getNet] getName]]]
                foreach pin $pins {
                    if {[get_property $pin direction] ne "input"} continue
                    set slew [expr {max($slew, [get_property $pin slew_max])}]
                }
            }
            if {$slew <= $flow(macro_gate_slew)} break
        }
        if {$slew > $flow(macro_gate_slew)} {
            foreach gate $gates {
                set net [[[lindex $gate 0] findITerm GCLK] getNet]
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} { lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
                }
                lassign [[lindex $gate 0] getLocation] gx gy
                insert_buffer -buffer_cell $flow(macro_gate_buffer) -load_pins $loads \
                    -location [list [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]] -buffer_name macro_gate_buf
                incr buffered
            }
        }
        puts [format "cts: %s gates sized %s, %.1f ps at its clock pins" $name $size $slew]
    }
    puts "cts: $buffered macro clock gates with a buffer behind them"
}

# Split each tree net whose input pins pass the level's slew aim at SS, with a
# copy of its driver beside it that takes the group of loads farther away
# The tree builder clusters the registers alone, and a net that takes macro
# feeds or gates on top of its leaves can outgrow its driver; the copy keeps the
# net's latency, since both drivers hang on the same parent.
proc split_groups {points} {
    # Two groups by nearest centre, seeded with the two points farthest apart
    set seeds {0 1}
    set widest -1
    for {set i 0} {$i < [llength $points]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
            lassign [lindex $points $i] xi yi
            lassign [lindex $points $j] xj yj
            set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
            if {$distance > $widest} {
                set widest $distance
                set seeds [list $i $j]
            }
        }
    }
    set centres [list [lindex $points [lindex $seeds 0]] [lindex $points [lindex $seeds 1]]]
    for {set round 0} {$round < 10} {incr round} {
        set groups [list {} {}]
        for {set i 0} {$i < [llength $points]} {incr i} {
            lassign [lindex $points $i] x y
            set near 0
            set best inf
            for {set g 0} {$g < 2} {incr g} {
                lassign [lindex $centres $g] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set near $g
                }
            }
            lset groups $near [concat [lindex $groups $near] $i]
        }
        for {set g 0} {$g < 2} {incr g} {
            if {![llength [lindex $groups $g]]} continue
            set sx 0.0
            set sy 0.0
            foreach i [lindex $groups $g] {
                lassign [lindex $points $i] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            lset centres $g [list [expr {$sx / [llength [lindex $groups $g]]}] [expr {$sy / [llength [lindex $groups $g]]}]]
        }
    }
    list $groups $centres
}
if {$flow(clock_split_slew) ne ""} {
    estimate_parasitics -placement
    set split 0
    foreach port {clk hclk} {
        foreach net [fanout_nets [[$block findBTerm $port] getNet] {^(BUF|INV|CKINV|ICG)}] {
            set driver ""
            set loads {}
            set points {}
            set slew 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
                if {![$iterm isInputSignal]} continue
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
                lappend loads $iterm
                lassign [$iterm getAvgXY] - x y
                lappend points [list $x $y]
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
            if {$slew <= $flow(clock_split_slew) || [llength $loads] < 4} continue
            lassign [split_groups $points] groups centres
            lassign [$driver getLocation] dx dy
            set far [expr {[tcl::mathop::+ {*}[lmap c [lindex $centres 1] d [list $dx $dy] {expr {abs($c - $d)}}]] >
                           [tcl::mathop::+ {*}[lmap c [lindex $centres 0] d [list $dx $dy] {expr {abs($c - $d)}}]]}]
            set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
            set copy_net [odb::dbNet_create $block [$net getName]_split]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$driver findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            $copy setLocation $dx $dy
            $copy setPlacementStatus PLACED
            foreach i [lindex $groups $far] { [lindex $loads $i] connect $copy_net }
            estimate_parasitics -placement
            set after 0
            foreach n [list $net $copy_net] {
                foreach pin [get_pins -of_objects [get_nets [$n getName]]] {
                    if {[get_property $pin direction] eq "input"} { set after [expr {max($after, [get_property $pin slew_max])}] }
                }
            }
            puts [format "cts: %s split, %d of %d loads to %s, %.1f ps -> %.1f ps" [$net getName] \
                [llength [lindex $groups $far]] [llength $loads] [$copy getName] $slew $after]
            incr split
        }
    }
    puts "cts: $split clock nets split"
}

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
