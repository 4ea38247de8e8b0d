# Picture of a layout from its DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Hide the grid and wiring layers above M1, so that cells, macros and pins show
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend options -display_option [list "Layers/[$layer getName]" [expr {[$layer getName] eq "M1" ? "true" : "false"}]]
}
save_image -resolution 0.1 {*}$options $::env(FLOW_IMAGE)
