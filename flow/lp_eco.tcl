# Early-release change on the low-power layout, in the metal layers only
source flow/setup.tcl
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set block [ord::get_db_block]
set reports [file dirname $::env(FLOW_OUTPUT)]

# Give every cell's master, place and orientation, fill included
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $places
}
set start_places [cell_places]

# Index cells by their plain names
set cells {}
foreach inst [$block getInsts] { dict set cells [string map {\\ {}} [$inst getName]] $inst }
proc cell {name} {
    global cells
    set plain [string map {\\ {}} $name]
    if {![dict exists $cells $plain]} { error "lp-eco: no cell $plain in the low-power layout" }
    dict get $cells $plain
}

proc patch_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Move a pin onto a net, off its tie or its old net
# A spare's tie net is kept from repair, so its flag is lifted for the edit alone.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "lp-eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
}

# Start the incremental route before any edit
foreach {layer share} $flow(route_adjustments) { set_global_routing_layer_adjustment $layer $share }
global_route -start_incremental
set old_shapes [net_shapes]

# Read the patch
set patch [open $::env(FLOW_PATCH)]
set lines [split [string trim [read $patch]] "\n"]
close $patch

# Wire each used spare and clear its don't-touch flag
set used 0
foreach line $lines {
    set words [split $line]
    if {[lindex $words 0] ne "use"} continue
    lassign $words - name master
    set inst [cell $name]
    if {[[$inst getMaster] getName] ne $master} { error "lp-eco: $name is a [[$inst getMaster] getName], not $master" }
    $inst setDoNotTouch 0
    foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net
        move_pin $inst $pin [patch_net $net]
    }
    incr used
}

# Give the changed registers and the used spare flops their new data inputs
set rewired 0
foreach line $lines {
    set words [split $line]
    if {[lindex $words 0] ne "connect"} continue
    lassign $words - name pin net
    move_pin [cell $name] $pin [patch_net $net]
    incr rewired
}
puts "lp-eco: $used spare cells wired, $rewired data inputs moved"

# Save the assignment, for timing on the placement's wire estimate
write_db $::env(FLOW_OUTPUT).assigned.odb

# Route the nets whose pins changed, on the signal layers only
set rerouted [unroute_changed $old_shapes]
global_route -end_incremental
write_db $::env(FLOW_OUTPUT).global.odb
detailed_route -output_drc $reports/lp_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/lp_eco_antenna.rpt]
set violations 0
if {[file exists $reports/lp_eco_drc.rpt]} {
    set report [open $reports/lp_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "lp-eco: $rerouted nets routed again, $violations routing violations, $antennas antenna violations"

# Give each used spare flop its register's name, as the changed RTL's netlist has it
set renamed {}
foreach line $lines {
    set words [split $line]
    if {[lindex $words 0] ne "name"} continue
    lassign $words - spare register
    set inst [cell $spare]
    $inst rename [string map {[ \\[ ] \\]} $register]
    dict set renamed [$inst getName] $spare
}
puts "lp-eco: [dict size $renamed] spare flops named after their registers"

# Every cell keeps its master and place
set places {}
dict for {name place} [cell_places] {
    dict set places [expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}] $place
}
set changed 0
dict for {name place} $start_places {
    if {![dict exists $places $name] || [dict get $places $name] ne $place} { incr changed }
}
incr changed [expr {[dict size $places] - [dict size $start_places]}]
puts "lp-eco: [dict size $places] cells, $changed added, removed, moved or resized"
if {$changed} { error "lp-eco: the change moved, resized, added or removed cells" }

# Time the change on extracted wires
extract_wires

# Give the half-perimeter of a net's pins, one instance taken as standing at a place
proc net_span {net moved place} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [expr {$inst eq $moved ? $place : [$inst getLocation]}] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} { return 0 }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Give the summed span of an instance's signal nets, with the instance at a place
proc cell_span {inst place} {
    set span 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie [$net getName]]} continue
        set span [expr {$span + [net_span $net $inst $place]}]
    }
    return $span
}

# Exchange the signal connections of two spares of one master
proc swap_spares {first second} {
    set pins {}
    foreach inst [list $first $second] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set pins $inst [[$iterm getMTerm] getName] $net
        }
    }
    foreach {from to} [list $first $second $second $first] {
        if {![dict exists $pins $from]} continue
        dict for {pin net} [dict get $pins $from] {
            move_pin $to $pin $net
        }
    }
    foreach inst [list $first $second] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && (![dict exists $pins $inst] || ![dict exists [dict get $pins $inst] [[$iterm getMTerm] getName]])} {
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            }
        }
    }
}

# Give the setup slack through a spare's output, or a large value for an unused spare
proc partner_slack {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        return [expr {$slack > 1e20 ? 1e6 : $slack}]
    }
    return 1e6
}

# Route again the nets that a round of exchanges changed
proc route_again {old_shapes reports} {
    set count [unroute_changed $old_shapes]
    global_route -end_incremental
    detailed_route -output_drc $reports/lp_eco_drc.rpt -verbose 1
    extract_wires
    return $count
}

# Fix the last setup misses by exchanging spares along the worst path
# Each spare on the path trades places with the spare of its master that most
# shortens the nets of both, among the unused ones and those with ample slack,
# the changed nets are routed again, and a round that leaves the worst slack
# lower is taken back.
set spare_masters {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *tielo [$inst getName]]} {
        dict lappend spare_masters [[$inst getMaster] getName] $inst
    }
}
for {set round 1} {$round <= $flow(eco_fix_rounds)} {incr round} {
    set before [worst_slack -max]
    if {$before >= 0} break
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    set on_path {}
    foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        set name [get_full_name $inst]
        if {[string match spare_* $name] && $name ni $on_path} { lappend on_path $name }
    }
    foreach {layer share} $flow(route_adjustments) { set_global_routing_layer_adjustment $layer $share }
    global_route -start_incremental
    set old_shapes [net_shapes]
    set taken {}
    set swaps {}
    foreach name $on_path {
        set inst [$block findInst $name]
        set here [$inst getLocation]
        set best ""
        set best_gain $flow(eco_fix_gain)
        foreach other [dict get $spare_masters [[$inst getMaster] getName]] {
            if {$other eq $inst || [$other getName] in $on_path || [dict exists $taken $other]} continue
            if {[partner_slack $other] < $flow(eco_fix_partner_slack)} continue
            set there [$other getLocation]
            set gain [expr {[cell_span $inst $here] + [cell_span $other $there] - [cell_span $inst $there] - [cell_span $other $here]}]
            if {$gain > $best_gain} {
                set best $other
                set best_gain $gain
            }
        }
        if {$best eq ""} continue
        dict set taken $best 1
        $best setDoNotTouch 0
        swap_spares $inst $best
        lappend swaps $inst $best
        puts [format "lp-eco: round %d, %s exchanged with %s, %.1f um shorter" $round $name [$best getName] \
            [expr {$best_gain / double([$block getDbUnitsPerMicron])}]]
    }
    if {![llength $swaps]} break
    route_again $old_shapes $reports
    set after [worst_slack -max]
    puts [format "lp-eco: round %d, worst setup %.1f ps before, %.1f ps after" $round $before $after]
    if {$after < $before} {
        global_route -start_incremental
        set old_shapes [net_shapes]
        foreach {inst other} $swaps { swap_spares $inst $other }
        route_again $old_shapes $reports
        puts [format "lp-eco: round %d taken back, worst setup %.1f ps" $round [worst_slack -max]]
        break
    }
}

# Save the stage and time it
save_stage
source flow/report.tcl
