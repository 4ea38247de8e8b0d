# Block floorplan
source flow/setup.tcl
foreach sdc $::env(FLOW_SDC) { read_sdc $sdc }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

# Size the die twice as wide as tall, with the core at the starting utilization
set row_height 0.27
set margin $flow(core_margin)
if {$flow(core_width) eq ""} {
    set core_target [expr {($cell_area + $macro_area) / $flow(utilization)}]
    set die_height [expr {(6.0 * $margin + sqrt(36.0 * $margin * $margin - 8.0 * (4.0 * $margin * $margin - $core_target))) / 4.0}]
    set rows [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height))}]
} else {
    set rows [expr {int(round($flow(core_width) / $flow(aspect) / $row_height))}]
}
set die_height [expr {$rows * $row_height + 2.0 * $margin}]
set die_width [expr {$flow(aspect) * $die_height}]
initialize_floorplan -site $flow(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Place macros, swap in scan flops, fence the bands and place pins
source $flow(macro_placement)
source flow/scan_swap.tcl
source flow/bands.tcl
source flow/pins.tcl

# Insert taps, with rows cut back around the macros by the halo
tapcell -distance $flow(tap_distance) \
    -tapcell_master $flow(tap_master) -endcap_master $flow(tap_master) \
    -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

source flow/pdn.tcl

# Save the stage
save_stage 0
