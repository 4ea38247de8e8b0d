# Early-release change on a routed layout, in the metal layers only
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
    if {![dict exists $cells $plain]} { error "metal-eco: no cell $plain in the starting layout" }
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
    if {$iterm eq "NULL"} { error "metal-eco: [$inst getName] has no pin $pin" }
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
source flow/incremental_route.tcl
set old_shapes [start_incremental_route]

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
    if {[[$inst getMaster] getName] ne $master} { error "metal-eco: $name is a [[$inst getMaster] getName], not $master" }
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
puts "metal-eco: $used spare cells wired, $rewired data inputs moved"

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
puts "metal-eco: $rerouted nets routed again, $violations routing violations, $antennas antenna violations"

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
puts "metal-eco: [dict size $renamed] spare flops named after their registers"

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
puts "metal-eco: [dict size $places] cells, $changed added, removed, moved or resized"
if {$changed} { error "metal-eco: the change moved, resized, added or removed cells" }

# Save the stage and time it on extracted wires
extract_wires
save_stage
source flow/report.tcl
