# Macro, band, scan and layer check of the placed design
source flow/settings.tcl

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}
proc pass {message} { puts "pass: $message" }

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
if {[string match *.def $::env(FLOW_INPUT)]} { read_def $::env(FLOW_INPUT) } else { read_db $::env(FLOW_INPUT) }
if {[info exists ::env(FLOW_CASE)]} {
    puts "check: applying $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc clean {name} { string map {\\ {}} $name }

# Check each macro's pin edge, halo and status
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
proc pin_side {inst} {
    set box [$inst getBBox]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[tcl::mathfunc::max {*}$xs] < $middle} { return west }
    if {[tcl::mathfunc::min {*}$xs] > $middle} { return east }
    return mixed
}
set halo [expr {round($flow(macro_halo) * $dbu)}]
foreach inst $macros {
    set name [clean [$inst getName]]
    set wanted ""
    foreach {pattern side} $flow(macro_pin_sides) { if {[string match $pattern $name]} { set wanted $side } }
    set side [pin_side $inst]
    if {$wanted eq ""} {
        fail "$name has no pin side in the settings"
    } elseif {$side ne $wanted} {
        fail "$name ([$inst getOrient]) has its pins on the $side edge, not the $wanted edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is not fixed" }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            fail "[clean [$other getName]] lies in the halo of $name"
            break
        }
    }
}
pass "[llength $macros] macros checked for pin edge, halo and status"
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
if {$soft < 6} { fail "only $soft soft blockages in the channel mouths" } else { pass "$soft soft blockages" }

# Check the pass-through bands
foreach side {north south} {
    set region [$block findRegion passthru_$side]
    if {$region eq "NULL"} { fail "no $side pass-through band"; continue }
    set members [$region getRegionInsts]
    set box [lindex [$region getBoundaries] 0]
    set outside 0
    foreach inst $members {
        set cell [$inst getBBox]
        if {[$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} { incr outside }
    }
    if {[llength $members] < 592 || $outside} {
        fail "$side band holds [llength $members] pass-through flops, $outside of them outside it"
    } else {
        pass "$side band holds [llength $members] pass-through flops"
    }
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {A CLK} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set iterm $candidate; break }
        }
        if {$iterm eq ""} { return "" }
    }
}

# Find the next scan flop and the ports that a chain net reaches, through the repair's buffers
proc chain_step {net} {
    set nets [list $net]
    set next ""
    set ports {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    list $next $ports
}

# Trace the scan chains by clock domain
set core_chains [expr {$flow(scan_chains_core) + $flow(scan_chains_ahb)}]
set on_chain {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set expected [expr {$chain < $flow(scan_chains_core) ? "clk" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {!$ended} {
        lassign [chain_step $net] next ports
        if {$next eq ""} {
            if {"scan_out\[$chain\]" ni $ports} { fail "chain $chain breaks after $length flops" }
            set ended 1
            continue
        }
        if {[dict exists $on_chain [$next getName]]} { fail "[clean [$next getName]] is on two chains"; break }
        dict set on_chain [$next getName] $chain
        if {[regexp {(^|\.)stage[12]_q(\[|\$|$)} [clean [$next getName]]]} { fail "synchronizer flop [clean [$next getName]] is on chain $chain" }
        set root [clock_root [$next findITerm CLK]]
        if {$root ne $expected} { fail "[clean [$next getName]] on chain $chain is clocked from $root, not $expected"; break }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    puts "check: chain $chain on $expected, $length flops"
}
set missing 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} { incr missing }
}
if {$missing} { fail "$missing scan flops are on no chain" } else { pass "$core_chains chains hold all [dict size $on_chain] scan flops" }

# Check signal layers and supply pin layers
lassign [split $flow(signal_layers) -] lowest highest
set tech [ord::get_db_tech]
if {[[$tech findLayer $highest] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    fail "signal layers $flow(signal_layers) reach above M7"
} else {
    pass "signal layers $flow(signal_layers)"
}
foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] } }
    }
    if {[lsort -unique $layers] ne [lsort $flow(supply_pin_layers)]} {
        fail "$net pins on [lsort -unique $layers], not $flow(supply_pin_layers)"
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
