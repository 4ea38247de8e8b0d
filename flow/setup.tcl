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
