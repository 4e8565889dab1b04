# ======================================================================
# floorplan_orientation.tcl
# Bad input: staging SRAM A0 unmirrored, pins away from its channel
# ======================================================================
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_bank_a0?u_macro [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
    }
}
