# Kit, corners and parasitics
source flow/settings.tcl

# Read the kit
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Read the slow and fast corners, each with the macros' typical views
define_corners {*}$flow(corners)
foreach lib $::env(SS_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FF_LIBS) { read_liberty -corner ff $lib }
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# Read the design, from the netlist or from the last stage
if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $flow(top)
} else {
    read_db $::env(FLOW_INPUT)
}

# Set wire values, with M8 and M9 as in the extraction rules
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.6e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.6e-1

set_dont_use $flow(dont_use)

# Walk a net's fan-out breadth first through the cells whose master matches pass,
# and return every net reached, the first one included. Backward walks the fan-in.
proc fanout_nets {net pass {direction forward}} {
    set into [expr {$direction eq "forward"}]
    set nets [list $net]
    set seen {}
    set order {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend order $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] != $into} continue
            set inst [$iterm getInst]
            if {![regexp $pass [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL"} continue
                if {$into ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
            }
        }
    }
    return $order
}

# Give a net's driver if any of its loads sees more slew than the limit, else nothing
proc slow_net_driver {net limit} {
    set driver ""
    set slow 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] && [get_property $pin slew_max] > $limit} { set slow 1 }
    }
    expr {$slow ? $driver : ""}
}

# Save the stage's database, DEF and netlist
proc save_stage {{netlist 1}} {
    write_db $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
    if {$netlist} { write_verilog $::env(FLOW_OUTPUT).v }
}

# Extract the routed wires and read them at every corner
proc extract_wires {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLOW_OUTPUT).spef
    foreach corner $::flow(corners) { read_spef -corner $corner $::env(FLOW_OUTPUT).spef }
}

# Give each net's pins and their places as one string
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Take the wires off every net whose pins changed or moved since old_shapes
# The router keeps wires that still reach their old pin places, which would
# leave opens on a net whose cell was resized or moved.
proc unroute_changed {old_shapes} {
    set changed 0
    foreach {name pins} [net_shapes] {
        if {[dict exists $old_shapes $name] && [dict get $old_shapes $name] eq $pins} continue
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
    return $changed
}
