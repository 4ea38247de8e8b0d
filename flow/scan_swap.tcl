# Scan flop swap

# Swap every plain flop but the synchronizers' for the scan flop of its size and
# threshold. The kit's scan flop has only QN, like the plain flops that synthesis
# uses, so function and polarity stay as they were.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> size threshold]} continue
    set name [$inst getName]
    if {[regexp {(^|\.)stage[12]_q(\[|\$|$)} [string map {\\ {}} $name]]} {
        incr kept
        continue
    }
    set target [[ord::get_db] findMaster "SDFHx${size}_ASAP7_75t_${threshold}"]
    if {$target eq "NULL"} { error "scan: no scan twin for $master" }

    # Note the flop's nets, then build the scan flop under the same name
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $target $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    if {$region ne "NULL"} { $region addInst $scan }
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer flops kept"
