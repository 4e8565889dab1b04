# ======================================================================
# floorplan_pin_order.tcl
# Bad input: vrf_data[0] moved to the east end
# ======================================================================
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {vrf_data[0]} -layer M5 \
    -location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.6}] 0.096] \
    -pin_size {0.024 0.192} -force_to_die_boundary
