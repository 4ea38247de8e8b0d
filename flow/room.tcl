# Room for the early-release change
source flow/setup.tcl
set block [ord::get_db_block]

# Propagate the clocks once a tree drives the registers
set ::clock_tree_built [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 100}]
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set dbu [$block getDbUnitsPerMicron]
puts "room: measuring $::env(FLOW_INPUT)[expr {$::clock_tree_built ? "" : " with ideal clocks"}]"

# Cell groups of the change
# Registers are found by name and the gates around them by a walk through the
# netlist, since synthesis is flat. fanin and fanout count gate levels from the
# registers (all walks on to the next registers, ports or macros). cells and flops
# are the most that the change adds beside the group.
# The walk stops at nets with more than walk_loads loads, so that the reset,
# select and enable trees, which reach across the die, stay out of the groups.
set groups {
    limit_end {
        registers {{u_calendar.u_bound.limit_end_q\[0\]*} {u_calendar.u_bound.limit_end_q\[1\]*} {u_calendar.u_bound.limit_end_q\[2\]*}}
        ports {}
        fanin all fanout 1 cells 60 flops 10
    }
    tick {
        registers {u_calendar.tick_q* u_calendar.limit_q*}
        ports {}
        fanin all fanout 0 cells 16 flops 5
    }
    release {
        registers {u_release.head_valid_q* u_release.spare_valid_q* u_release.release_q*}
        ports {rel_valid rel_ready}
        fanin 3 fanout 1 cells 20 flops 5
    }
    ctrl {
        registers {{u_regs.rdata_q\[0\]*} {u_regs.wdata_q\[0\]*}}
        ports {}
        fanin all fanout 0 cells 6 flops 1
    }
    search {
        registers {u_calendar.l0_bits* u_calendar.u_bound.mask* u_calendar.drain_slot* u_calendar.current_slot*}
        ports {}
        fanin all fanout 0 cells 10 flops 0
    }
}
set walk_loads 8
set distances {5 10}
set routing_layers {M2 M3 M4 M5 M6 M7}
set loop_margin 60

proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && ![is_register $inst]}
}

# Walk gates from a set of pins, toward drivers or toward loads
proc walk {iterms direction depth} {
    set found [dict create]
    set level 0
    while {[llength $iterms] && ($depth eq "all" || $level < $depth)} {
        set next {}
        foreach iterm $iterms {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::walk_loads + 1} continue
            foreach other [$net getITerms] {
                if {$direction eq "in" && ![$other isOutputSignal]} continue
                if {$direction eq "out" && ![$other isInputSignal]} continue
                set inst [$other getInst]
                if {![is_gate $inst] || [dict exists $found $inst]} continue
                dict set found $inst 1
                foreach pin [$inst getITerms] {
                    if {$direction eq "in" ? [$pin isInputSignal] : [$pin isOutputSignal]} { lappend next $pin }
                }
            }
        }
        set iterms $next
        incr level
    }
    dict keys $found
}

# Intervals: sorted lists of disjoint {x0 x1}
proc merge {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
        } else {
            lappend merged $interval
        }
    }
    return $merged
}

proc intersect {first second} {
    set shared {}
    set index 0
    foreach interval $first {
        lassign $interval x0 x1
        while {$index < [llength $second] && [lindex $second $index 1] <= $x0} { incr index }
        for {set other $index} {$other < [llength $second]} {incr other} {
            lassign [lindex $second $other] y0 y1
            if {$y0 >= $x1} break
            lappend shared [list [expr {max($x0, $y0)}] [expr {min($x1, $y1)}]]
        }
    }
    return $shared
}

proc length {intervals} {
    set total 0
    foreach interval $intervals { set total [expr {$total + [lindex $interval 1] - [lindex $interval 0]}] }
    return $total
}

# Remove a box from the row segments that it covers
proc cut_rows {x0 y0 x1 y1} {
    dict for {row segments} $::row_segments {
        if {$row + $::row_height <= $y0 || $row >= $y1} continue
        set kept {}
        foreach segment $segments {
            lassign $segment s0 s1
            if {$s0 < $x0} { lappend kept [list $s0 [expr {min($s1, $x0)}]] }
            if {$s1 > $x1} { lappend kept [list [expr {max($s0, $x1)}] $s1] }
        }
        dict set ::row_segments $row $kept
    }
}

# Collect the rows
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {row segments} $row_segments { dict set row_segments $row [merge $segments] }

# Take out fences, hard blockages and macros, where the change cannot place
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { cut_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    cut_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    cut_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Index the placed cells by row, without fillers
set row_cells [dict create]
set instances 0
set gate_count 0
set gate_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    incr instances
    set box [$inst getBBox]
    for {set row [$box yMin]} {$row < [$box yMax]} {incr row $row_height} {
        dict lappend row_cells $row [list [$box xMin] [$box xMax]]
    }
    if {[is_gate $inst]} {
        incr gate_count
        set gate_area [expr {$gate_area + [$master getArea]}]
    }
}
dict for {row cells} $row_cells { dict set row_cells $row [merge $cells] }

# Size the change's cells from this netlist
set site_area [expr {$site_width * $row_height}]
set gate_sites [expr {$gate_area / double($gate_count) / $site_area}]
set flop_master [[ord::get_db] findMaster $flow(scan_master)]
set flop_sites [expr {[$flop_master getWidth] / $site_width}]
puts [format "room: mean gate %.1f sites, scan flop %d sites, site %.4f um2" $gate_sites $flop_sites \
    [expr {$site_area / double($dbu * $dbu)}]]

# Find each group's cells
puts "room: walking the netlist from the groups' registers"
set names [dict create]
foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] $inst }
set members [dict create]
set group_registers [dict create]
foreach {group spec} $groups {
    set registers {}
    foreach pattern [dict get $spec registers] {
        set matched [dict keys $names $pattern]
        if {![llength $matched]} { error "room: no register of $group matches $pattern" }
        foreach name $matched { lappend registers [dict get $names $name] }
    }
    set inputs {}
    set outputs {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend inputs $iterm }
            if {[$iterm isOutputSignal]} { lappend outputs $iterm }
        }
    }
    set gates [concat [walk $inputs in [dict get $spec fanin]] [walk $outputs out [dict get $spec fanout]]]
    foreach port [dict get $spec ports] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "room: no port $port" }
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
        foreach iterm [[$bterm getNet] getITerms] {
            if {![is_gate [$iterm getInst]]} continue
            lappend gates [$iterm getInst]
            set pins {}
            foreach pin [[$iterm getInst] getITerms] {
                if {$direction eq "out" ? [$pin isOutputSignal] : [$pin isInputSignal]} { lappend pins $pin }
            }
            set gates [concat $gates [walk $pins $direction 1]]
        }
    }
    dict set group_registers $group $registers
    dict set members $group [concat $registers [lsort -unique $gates]]
}

# Mark the open rows within a distance of a group's cells
proc zone {cells distance} {
    set margin [expr {round($distance * $::dbu)}]
    set rows [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set first [expr {max(0, ([$box yMin] - $margin - [$::core yMin]) / $::row_height)}]
        set row [expr {[$::core yMin] + $first * $::row_height}]
        for {} {$row < [$box yMax] + $margin && $row < [$::core yMax]} {incr row $::row_height} {
            dict lappend rows $row [list $x0 $x1]
        }
    }
    set open [dict create]
    dict for {row intervals} $rows {
        if {![dict exists $::row_segments $row]} continue
        set inside [intersect [merge $intervals] [dict get $::row_segments $row]]
        if {[llength $inside]} { dict set open $row $inside }
    }
    return $open
}

# Count open and used sites in a zone, and the free sites in gaps that hold a scan flop
proc room_in {rows} {
    set open 0
    set used 0
    set wide 0
    dict for {row intervals} $rows {
        set open [expr {$open + [length $intervals]}]
        set cells [expr {[dict exists $::row_cells $row] ? [dict get $::row_cells $row] : {}}]
        set used [expr {$used + [length [intersect $cells $intervals]]}]
        foreach segment $intervals {
            lassign $segment x0 x1
            foreach cell [concat [intersect $cells [list $segment]] [list [list $x1 $x1]]] {
                set gap [expr {([lindex $cell 0] - $x0) / $::site_width}]
                if {$gap >= $::flop_sites} { incr wide $gap }
                set x0 [lindex $cell 1]
            }
        }
    }
    list [expr {$open / $::site_width}] [expr {$used / $::site_width}] $wide
}

# Sum the router's capacity and use on each layer over the gcells centred in a zone
proc tracks_in {rows} {
    set grid [$::block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set layers [lmap name $::routing_layers { [ord::get_db_tech] findLayer $name }]
    set sums [dict create]
    set full 0
    set pairs 0
    set gcells 0
    foreach y $ys {
        set centre [expr {$y + $pitch / 2}]
        set row [expr {[$::core yMin] + (($centre - [$::core yMin]) / $::row_height) * $::row_height}]
        if {$centre < [$::core yMin] || ![dict exists $rows $row]} continue
        set gy [expr {$y / $pitch}]
        foreach interval [dict get $rows $row] {
            lassign $interval x0 x1
            set gx [expr {max(0, ($x0 - $pitch / 2 + $pitch - 1) / $pitch)}]
            for {} {$gx < [llength $xs] && $gx * $pitch + $pitch / 2 < $x1} {incr gx} {
                incr gcells
                foreach name $::routing_layers layer $layers {
                    set capacity [$grid getCapacity $layer $gx $gy]
                    set usage [$grid getUsage $layer $gx $gy]
                    dict incr sums $name,capacity [expr {int($capacity)}]
                    dict incr sums $name,usage [expr {int($usage)}]
                    if {$capacity > 0} {
                        incr pairs
                        if {$usage >= $capacity} { incr full }
                    }
                }
            }
        }
    }
    list $gcells $sums [expr {$pairs ? 100.0 * $full / $pairs : 0}]
}

proc box_of {cells} {
    set x0 [tcl::mathfunc::min {*}[lmap inst $cells { [$inst getBBox] xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap inst $cells { [$inst getBBox] yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap inst $cells { [$inst getBBox] yMax }]]
    format "%5.1f %4.1f %5.1f %4.1f" {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($::dbu)} }]
}

# Mark the channel between the macro rows, and the whole core for comparison
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south {}
set north {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} { lappend south $box }
    if {[$box yMin] > $middle} { lappend north $box }
}
set channel_x0 [expr {max([tcl::mathfunc::min {*}[lmap box $south { $box xMin }]], [tcl::mathfunc::min {*}[lmap box $north { $box xMin }]])}]
set channel_x1 [expr {min([tcl::mathfunc::max {*}[lmap box $south { $box xMax }]], [tcl::mathfunc::max {*}[lmap box $north { $box xMax }]])}]
set channel_y0 [tcl::mathfunc::max {*}[lmap box $south { $box yMax }]]
set channel_y1 [tcl::mathfunc::min {*}[lmap box $north { $box yMin }]]
set channel [dict create]
set whole [dict create]
dict for {row segments} $row_segments {
    dict set whole $row $segments
    if {$row >= $channel_y0 && $row + $row_height <= $channel_y1} {
        set inside [intersect $segments [list [list $channel_x0 $channel_x1]]]
        if {[llength $inside]} { dict set channel $row $inside }
    }
}
puts [format "room: channel %.1f %.1f %.1f %.1f um" \
    {*}[lmap value [list $channel_x0 $channel_y0 $channel_x1 $channel_y1] { expr {$value / double($dbu)} }]]

# Route globally where the database holds no congestion data
if {[$block getGCellGrid] eq "NULL"} {
    puts "room: no congestion data in the database, so the placement is routed again"
    set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
    foreach {layer share} $flow(route_adjustments) { set_global_routing_layer_adjustment $layer $share }
    global_route -congestion_iterations $flow(route_iterations) -allow_congestion
}

# Time the database, on extracted wires where a SPEF is given
if {[info exists ::env(FLOW_SPEF)]} {
    puts "room: timing on $::env(FLOW_SPEF)"
    foreach corner $flow(corners) { read_spef -corner $corner $::env(FLOW_SPEF) }
} else {
    puts "room: timing on wires estimated from the global routes"
    set_wire_rc -clock -layer $flow(clock_wire_layer)
    estimate_parasitics -global_routing
}

proc worst_slack_of {args} {
    set path [lindex [find_timing_paths -path_delay max -corner ss {*}$args] 0]
    expr {$path eq "" ? "-" : [format %.1f [expr {[$path slack] * 1e12}]]}
}

# Print the groups, with setup slack at ss into and out of each register set
puts "room: groups, box of all their cells, and setup slack at ss into and out of their registers"
puts [format "room: %-10s %5s %-23s  %-38s %5s %7s %7s" group gates "box (um)" registers flops "into" "out of"]
foreach {group spec} $groups {
    set gates [expr {[llength [dict get $members $group]] - [llength [dict get $group_registers $group]]}]
    set box [box_of [dict get $members $group]]
    foreach pattern [dict get $spec registers] {
        set flops [llength [dict keys $names $pattern]]
        set into [worst_slack_of -to [get_pins -quiet $pattern/D]]
        set from [worst_slack_of -from [get_cells -quiet $pattern]]
        puts [format "room: %-10s %5s %-23s  %-38s %5d %7s %7s" $group $gates $box [string map {\\ {}} $pattern] $flops $into $from]
        set group ""
        set gates ""
        set box ""
    }
}

# Print the placement table
puts "room: placement, free sites within 5 and 10 um of each group's cells (wide: in gaps that hold a scan flop)"
set header [format "%-10s" zone]
foreach distance $distances { append header [format "  %7s %7s %5s" "free $distance" "wide $distance" "util"] }
append header [format "  %6s %5s" need move]
puts "room: $header"
set total_need 0
set total_move 0
set zones [dict create]
foreach {group spec} [list {*}$groups channel {} core {}] {
    set line [format "%-10s" $group]
    foreach distance $distances {
        switch $group {
            channel { set rows $channel }
            core { set rows $whole }
            default { set rows [zone [dict get $members $group] $distance] }
        }
        dict set zones $group,$distance $rows
        lassign [room_in $rows] open used wide
        append line [format "  %7d %7d %4.0f%%" [expr {$open - $used}] $wide [expr {$open ? 100.0 * $used / $open : 0}]]
        if {$distance == [lindex $distances 0]} { set near [expr {$open - $used}] }
    }
    if {[dict exists $spec cells]} {
        set need [expr {round([dict get $spec flops] * $flop_sites + ([dict get $spec cells] - [dict get $spec flops]) * $gate_sites)}]
        set move [expr {$need > $near ? int(ceil(($need - $near) / $gate_sites)) : 0}]
        incr total_need $need
        incr total_move $move
        append line [format "  %6d %5d" $need $move]
    }
    puts "room: $line"
}
set budget [expr {$instances / 100}]
puts [format "room: %d instances without fillers, so 1%% is %d cells moved" $instances $budget]
puts [format "room: the change needs %d sites and moves about %d cells for room" $total_need $total_move]

# Print the routing table
puts "room: routing, used over all tracks per layer in the gcells over open rows, blocked tracks counted as used"
puts "room: (full: gcell layers with no track left)"
set header [format "%-10s %4s %6s" zone um gcells]
foreach name $routing_layers { append header [format " %5s" $name] }
append header [format " %6s" full]
puts "room: $header"
foreach {group spec} [list {*}$groups channel {} core {}] {
    foreach distance $distances {
        if {$group in {channel core} && $distance != [lindex $distances 0]} continue
        lassign [tracks_in [dict get $zones $group,$distance]] gcells sums full
        set line [format "%-10s %4s %6d" $group [expr {$group in {channel core} ? "-" : $distance}] $gcells]
        foreach name $routing_layers {
            set capacity [dict get $sums $name,capacity]
            append line [format " %4.0f%%" [expr {$capacity ? 100.0 * [dict get $sums $name,usage] / $capacity : 0}]]
        }
        append line [format " %5.1f%%" $full]
        puts "room: $line"
    }
}

# Print the due-slot search loop against the margin kept for the change
set pattern [dict get $flow(loops) due_slot_search]
set pins [get_pins -quiet $pattern]
if {![llength $pins]} { set pins [get_pins -quiet $pattern/D] }
set slack [expr {[[lindex [find_timing_paths -path_delay max -corner ss -to $pins] 0] slack] * 1e12}]
puts [format "room: due_slot_search slack %.1f ps at ss, %.1f ps over the %d ps kept for the change" \
    $slack [expr {$slack - $loop_margin}] $loop_margin]
puts [format "room: worst setup slack %.1f ps at ss" [worst_slack -max -corner ss]]
