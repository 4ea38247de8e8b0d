# Flipped configuration macro

# Turn the configuration macro back to R0, so that its pins face the core edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_cfg_ram* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
