# Picture of a layout from its DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Show only the wiring and cut layers named in FLOW_LAYERS
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    set shown [expr {[$layer getName] in $::env(FLOW_LAYERS)}]
    lappend options -display_option [list "Layers/[$layer getName]" [expr {$shown ? "true" : "false"}]]
}
save_image -resolution $::env(FLOW_RESOLUTION) {*}$options $::env(FLOW_IMAGE)
