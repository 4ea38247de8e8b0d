# Early-release ECO on the routed base
source flow/setup.tcl
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set block [ord::get_db_block]
set db [ord::get_db]
set reports [file dirname $::env(FLOW_OUTPUT)]

# Give every logic cell's master, place and orientation
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Hold every cell but the given ones while the legalizer runs, then free them again
proc place_only {movable} {
    set free {}
    foreach inst $movable { dict set free $inst 1 }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Note the base layout, then take out the fill
set base_places [cell_places]
remove_fillers
puts "eco: base has [dict size $base_places] cells"

# Index cells by their plain names and registers by their RTL names
set cells {}
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set cells $name $inst
    if {[regsub {\$_[A-Z0-9_]+_$} $name {} register]} { dict set registers $register $inst }
}

# Find or make the net that a patch line names
proc patch_net {ref} {
    global block cells registers
    lassign [split $ref :] kind name
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        port {
            # Take the input's buffer output where the port drives only its buffer
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
                }
            }
            return $net
        }
        reg - pin {
            set pin [file tail $name]
            set owner [file dirname $name]
            set table [expr {$kind eq "reg" ? $registers : $cells}]
            if {![dict exists $table $owner]} { error "eco: no cell $owner in the base layout" }
            set iterm [[dict get $table $owner] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $owner has no net on $pin" }
            return [$iterm getNet]
        }
    }
    error "eco: cannot read net $ref"
}

# Start the incremental route before any edit
source flow/incremental_route.tcl
set old_shapes [start_incremental_route]

# Read the patch
set patch [open $::env(FLOW_PATCH)]
set lines [split [string trim [read $patch]] "\n"]
close $patch
set added {}
set freed {}
set new_flops {}
set clock_sources {}
set removed {}

# Create the new cells first, so that every net has its driver
foreach line $lines {
    set words [split $line]
    if {[lindex $words 0] ni {gate flop}} continue
    lassign $words kind name master
    if {$kind eq "flop" && ![regexp {(^|\.)stage[12]_q(\[|\$|$)} $name]} {
        regsub {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master {SDFHx\1_ASAP7_75t_\2} master
        lappend new_flops $name
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $block $cell [string map {[ \\[ ] \\]} $name]]
    dict set cells $name $inst
    dict set added $name $inst
}

# Connect them, and rewire the changed registers and pins
foreach line $lines {
    set words [split $line]
    switch [lindex $words 0] {
        gate - flop {
            set inst [dict get $cells [lindex $words 1]]
            foreach connection [lrange $words 3 end] {
                lassign [split $connection =] pin ref
                if {[string match {port:clk} $ref] || [string match {port:hclk} $ref] || [string match gate:* $ref]} {
                    dict set clock_sources [lindex $words 1] $ref
                    continue
                }
                [$inst findITerm $pin] connect [patch_net $ref]
            }
        }
        connect {
            lassign $words - target ref
            lassign [split $target :] kind name
            if {$kind eq "output"} {
                set port [$block findBTerm $name]
                set old [$port getNet]
                $port disconnect
                $port connect [patch_net $ref]
            } else {
                set table [expr {$kind eq "reg" ? $registers : $cells}]
                set iterm [[dict get $table [file dirname $name]] findITerm [file tail $name]]
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect [patch_net $ref]
            }
            if {$old ne "NULL"} { lappend freed $old }
        }
        remove {
            # Close the chain around a removed register, then drop it
            set inst [dict get $registers [lindex [split [lindex $words 1] :] 1]]
            set before [[$inst findITerm SI] getNet]
            set after [[$inst findITerm QN] getNet]
            foreach iterm [$after getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $before
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} { lappend freed [$iterm getNet] }
            }
            odb::dbInst_destroy $inst
            dict set removed [lindex $words 1] 1
        }
    }
}
puts "eco: [dict size $added] cells created, [llength $new_flops] of them scan flops"

# Sweep gates and buffers that no longer drive anything
# Only the fan-in of the rewired pins is swept, so that cells the base left
# unloaded on purpose stay as they were.
set swept 0
while {[llength $freed]} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    if {[catch {$net getName}]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    if {![regexp {^(AND|OR|NAND|NOR|XOR|XNOR|INV|BUF|HB|AO|OA|MAJ|FA|HA|TIE)} [[$driver getMaster] getName]]} continue
    set outputs_used 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set outputs_used 1 }
    }
    if {$outputs_used} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend freed [$iterm getNet] }
    }
    dict unset cells [string map {\\ {}} [$driver getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr swept
}
puts "eco: $swept cells swept"

# Place each new cell at the middle of the placed cells that it connects to
set dbu [$block getDbUnitsPerMicron]
for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
}
dict for {name inst} $added {
    if {[$inst getPlacementStatus] eq "NONE"} { error "eco: $name connects to nothing placed" }
}
place_only [dict values $added]

# Find the clock leaf nets below a net, through buffers and inverters, with the clock pins on each
proc clock_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            }
        }
        if {[llength $sinks]} { lappend leaves $net $sinks }
    }
    return $leaves
}

# Give the middle of a list of cells
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Name the clock port that reaches each clocked cell through the tree
set clock_of {}
foreach port {clk hclk} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $clock_of [$inst getName]]} continue
            dict set clock_of [$inst getName] $port
            if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
}

# Hang each new flop on the nearest leaf of its own clock, gated or not
# A leaf that already drives a full cluster of clock pins is passed over, so
# that the tree's slew holds.
set domains {}
foreach name [dict keys $added] {
    if {![dict exists $clock_sources $name]} continue
    lassign [split [dict get $clock_sources $name] :] kind source
    set inst [dict get $added $name]
    if {$kind eq "port"} {
        set root [[$block findBTerm $source] getNet]
        set domain $source
    } else {
        set gate [dict get $cells $source]
        set root [[$gate findITerm GCLK] getNet]
        set domain [dict get $clock_of [$gate getName]]
    }
    set best ""
    foreach {leaf sinks} [clock_leaves $root] {
        if {[llength $sinks] >= $flow(clock_cluster_size) + 2} continue
        set cost [distance [$inst getLocation] [centre $sinks]]
        if {$best eq "" || $cost < $best_cost} {
            set best $leaf
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "eco: no clock leaf of $source for $name" }
    [$inst findITerm CLK] connect $best
    dict set domains $name $domain
    puts [format "eco: %s on clock leaf %s, %.1f um away" $name [$best getName] [expr {$best_cost / double($dbu)}]]
}

# Follow a flop's scan output through buffers and inverters to the next flop's scan input
proc chain_successor {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return ""
}

# Stitch each new flop into the chain of its clock, just ahead of the chain flop
# of the neighbouring pair that it lengthens least, and give it that flop's
# scan enable. Any hold buffers of the pair stay ahead of the new flop.
set chain_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend chain_flops $inst
    }
}
foreach name $new_flops {
    set inst [dict get $added $name]
    set here [$inst getLocation]
    set best ""
    foreach flop $chain_flops {
        if {[dict get $clock_of [$flop getName]] ne [dict get $domains $name]} continue
        set reach [distance $here [$flop getLocation]]
        if {$best ne "" && $reach >= $best_cost} continue
        set next [chain_successor $flop]
        if {$next eq ""} continue
        set cost [expr {$reach + [distance $here [$next getLocation]] - [distance [$flop getLocation] [$next getLocation]]}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $flop $next]
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "eco: no chain of [dict get $domains $name] near $name" }
    lassign $best flop next
    set scan_in [$next findITerm SI]
    set net [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    lappend chain_flops $inst
    dict set clock_of [$inst getName] [dict get $domains $name]
    puts "eco: $name stitched between [string map {\\ {}} [$flop getName]] and [string map {\\ {}} [$next getName]]"
}

# Route the nets whose pins changed or moved
set rerouted [unroute_changed $old_shapes]
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: $rerouted nets routed again, $antennas antenna violations"

# Time the patch on extracted wires, and repair only where it misses
extract_wires
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: after routing, setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < $flow(eco_setup_margin) || $hold < 0} {
    set before_repair [net_shapes]
    set count [llength [$block getInsts]]
    global_route -start_incremental
    repair_timing -setup -skip_size_down -skip_vt_swap -skip_pin_swap -skip_buffer_removal
    repair_timing -hold -hold_margin $flow(eco_hold_margin)
    set movable {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_places $name] || [lindex [dict get $base_places $name] 0] ne [[$inst getMaster] getName]} {
            lappend movable $inst
        }
    }
    place_only $movable
    incr rerouted [unroute_changed $before_repair]
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    extract_wires
    puts [format "eco: repair added %d cells, setup %.1f ps, hold %.1f ps" [expr {[llength [$block getInsts]] - $count}] \
        [worst_slack -max] [worst_slack -min]]
}

# Count the changes against the base
set places [cell_places]
set added_count 0
set resized 0
set moved 0
dict for {name place} $places {
    if {![dict exists $base_places $name]} {
        incr added_count
        continue
    }
    set base [dict get $base_places $name]
    if {[lindex $base 0] ne [lindex $place 0]} { incr resized }
    if {[lrange $base 1 2] ne [lrange $place 1 2]} { incr moved }
}
set removed_names {}
foreach name [dict keys $base_places] {
    if {![dict exists $places $name]} { lappend removed_names [string map {\\ {}} $name] }
}
set removed_count [llength $removed_names]
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set report [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "eco: cells added $added_count, removed $removed_count, resized $resized, moved $moved"
puts "eco: nets routed again $rerouted, routing violations $violations"
puts "eco: removed [lsort $removed_names]"

# Fill, save the stage and time it
filler_placement $flow(filler_masters)
global_connect
check_placement -verbose
save_stage
extract_wires
source flow/report.tcl
