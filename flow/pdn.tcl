# Power grid, M1 to M9

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the block's supply pins on the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins $flow(supply_pin_layers)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7} {
    lassign [dict get $flow(pdn_straps) $layer] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Place the M8 straps around the die's mid-height, where the chip's bumps feed the M9 straps
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set mid_height [expr {[[$block getDieArea] dy] / 2.0 / $dbu}]

foreach layer {M8 M9} {
    lassign [dict get $flow(pdn_straps) $layer] width spacing pitch offset
    if {$offset eq "feed"} {
        set vss_centre [expr {$mid_height - $flow(feed_vdd_below) - $width - $spacing}]
        set offset [format %.3f [expr {fmod($vss_centre - $core_y0 + 10.0 * $pitch, $pitch)}]]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts apart, since the default arrays break the kit's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Cross each macro's M4 rails with M5 straps
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [lsort -unique $macro_masters] -orient {R0 MY MX R180} \
    -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
