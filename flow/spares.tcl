# Spare-cell islands

# Collect the logic cells outside the pass-through bands, with their centres in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getRegion] ne "NULL"} continue
    if {[regexp $flow(spare_skip_cells) [$master getName]]} continue
    set box [$inst getBBox]
    set unit ""
    regexp {^(u_[a-z]+)\.} [string map {\\ {}} [$inst getName]] -> unit
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $unit]
}
if {[llength $points] == 0} { error "spares: no logic cells placed" }

# Add the pins, where the port buffers will stand
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] ""]
    }
}

# Read a dictionary entry, or a default where it has none
proc entry_or {dictionary key default} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

# Give each point the index of its nearest centre and that distance
proc nearest_centres {points centres} {
    set result {}
    foreach point $points {
        lassign $point x y
        set best -1
        set best_distance inf
        set index 0
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lappend result [list $best $best_distance]
    }
    return $result
}

# Add a centre at the point farthest from every centre until all points lie within
# the radius, and give the centres and the largest distance left
proc seed_centres {points centres radius} {
    while 1 {
        set worst -1
        set worst_distance 0
        set index 0
        foreach near [nearest_centres $points $centres] {
            if {[lindex $near 1] > $worst_distance} {
                set worst $index
                set worst_distance [lindex $near 1]
            }
            incr index
        }
        if {$worst_distance <= $radius} { return [list $centres $worst_distance] }
        lappend centres [lrange [lindex $points $worst] 0 1]
    }
}

# Seed centres, then move each to the mean of its cells and seed again where
# needed. The mean keeps an island inside its logic, and the radius leaves room
# for the legalizer's moves below the integration bar.
set centres [list [lrange [lindex $points 0] 0 1]]
for {set round 0} {$round < $flow(spare_rounds)} {incr round} {
    set centres [lindex [seed_centres $points $centres $flow(spare_radius)] 0]
    set sums {}
    foreach point $points near [nearest_centres $points $centres] {
        set index [lindex $near 0]
        dict set sums $index x [expr {[entry_or [entry_or $sums $index {}] x 0.0] + [lindex $point 0]}]
        dict set sums $index y [expr {[entry_or [entry_or $sums $index {}] y 0.0] + [lindex $point 1]}]
        dict set sums $index n [expr {[entry_or [entry_or $sums $index {}] n 0] + 1}]
    }
    set moved {}
    dict for {index sum} $sums {
        set n [dict get $sum n]
        lappend moved [list [expr {[dict get $sum x] / $n}] [expr {[dict get $sum y] / $n}]]
    }
    set centres $moved
}
lassign [seed_centres $points $centres $flow(spare_radius)] centres worst_distance

# Weight islands toward the calendar and the meter: an island whose named cells
# are mostly theirs gets the larger set. Synthesis names only the registers by
# their unit, so the registers decide.
set counts {}
foreach point $points near [nearest_centres $points $centres] {
    if {[lindex $point 2] eq ""} continue
    set index [lindex $near 0]
    dict incr counts $index
    if {[lindex $point 2] in $flow(spare_weighted_units)} { dict incr counts "$index,weighted" }
}

# Build each island as a small block of cells around its centre, all inputs on
# the island's tie cell. The combinational spares are kept from repair; the
# flops stay free, so that the tree builder can put them on a clock leaf.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [expr {round(0.27 * $dbu)}]
set island 0
set total 0
set flops 0
foreach centre [lsort -real -index 0 $centres] {
    set index [lsearch -exact $centres $centre]
    set weighted [expr {[entry_or $counts "$index,weighted" 0] * 2 > [entry_or $counts $index 1]}]
    set cells [concat $flow(spare_island) [expr {$weighted ? $flow(spare_island_extra) : {}}]]
    set prefix [format "spare_i%02d" $island]

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $flow(spare_tie)] ${prefix}_tielo]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
    }
    set members [list $tie]
    set numbers {}
    foreach {cell kind count} $cells {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[entry_or $numbers $kind 0]]
            dict incr numbers $kind
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE  { $iterm connect $scan_enable }
                    SI  { }
                    default { $iterm connect $tie_net }
                }
            }
            if {$kind eq "flop"} { incr flops } else { $inst setDoNotTouch 1 }
            lappend members $inst
        }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    # Stack the island's cells in rows about its centre for the legalizer
    set width 0
    foreach inst $members { incr width [[$inst getMaster] getWidth] }
    set rows $flow(spare_island_rows)
    set row_width [expr {$width / $rows + 1}]
    lassign $centre cx cy
    set x0 [expr {round($cx * $dbu) - $row_width / 2}]
    set y0 [expr {round($cy * $dbu) - $rows * $row_height / 2}]
    set x $x0
    set row 0
    foreach inst $members {
        if {$x - $x0 > $row_width} {
            set x $x0
            incr row
        }
        $inst setLocation $x [expr {$y0 + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
    puts [format "spares: island %s at (%.1f, %.1f) um, %d cells%s" $prefix $cx $cy [expr {[llength $members] - 1}] \
        [expr {$weighted ? ", calendar and meter set" : ""}]]
    incr total [expr {[llength $members] - 1}]
    incr island
}
global_connect
puts [format "spares: %d islands, %d spare cells of which %d flops, every logic cell within %.1f um of a centre" \
    $island $total $flops $worst_distance]
