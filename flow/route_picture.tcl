# Picture of the routed layout
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Show the signal layers and hide the M8 and M9 mesh, which would cover the rest
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    set shown [expr {[$layer getName] ni {M8 M9 V7 V8 V9}}]
    lappend options -display_option [list "Layers/[$layer getName]" [expr {$shown ? "true" : "false"}]]
}
save_image -resolution $::env(FLOW_RESOLUTION) {*}$options $::env(FLOW_IMAGE)
