# Scan stitch by location

# Collect the scan flops that a clock port reaches through buffers and clock gates
proc clock_domain_flops {port} {
    set found {}
    foreach net [fanout_nets [[[ord::get_db_block] findBTerm $port] getNet] {^(BUF|INV|ICG|CKINV|HB)}] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $inst
            }
        }
    }
    return $found
}

# Order flops along rows of the given height, west to east on even rows and back on odd ones
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $strip)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Move an output port from its tie onto a flop's QN net, and drop the tie logic left unloaded
proc drive_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
        set driver [lindex [$old getITerms] 0]
        if {$driver eq ""} { odb::dbNet_destroy $old; break }
        set inst [$driver getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $next
    }
}

# Give a port or pin that has no net one of its own
proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create [ord::get_db_block] "${port}_net"] }
    $bterm getNet
}
proc pin_net {iterm} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_[[$iterm getInst] getId]"]
    }
    $iterm getNet
}

# Cut the chains of each clock domain from a serpentine walk over the placed
# scan flops, so that neighbours on a chain are neighbours on the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(8.1 * $dbu)}]
set first_chain 0
foreach clock {clk hclk} chains [list $flow(scan_chains_core) $flow(scan_chains_ahb)] {
    set flops [serpentine [clock_domain_flops $clock] $strip]
    set total [llength $flops]
    if {$total < $chains} { error "scan: $total scan flops on $clock for $chains chains" }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set start [expr {$chain * $total / $chains}]
        set end [expr {($chain + 1) * $total / $chains - 1}]
        set index [expr {$first_chain + $chain}]
        set previous [port_net "scan_in\[$index\]"]
        foreach inst [lrange $flops $start $end] {
            [$inst findITerm SI] connect $previous
            set previous [pin_net [$inst findITerm QN]]
        }
        drive_port "scan_out\[$index\]" $previous
        puts "scan: chain $index on $clock, [expr {$end - $start + 1}] flops"
    }
    incr first_chain $chains
}

# Check that every scan flop is on a chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan: [$inst getName] is on no chain"
    }
}
