# ======================================================================
# global_place.tcl
# Port buffers, global placement and scan stitching
# ======================================================================
source flow/lib/stage.tcl

# ----------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------
load_views $timing_corners
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_file

set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_clock_layer-$max_route_layer
set_dont_use $kit_dont_use

# ----------------------------------------------------------------------
# Tie cells and port buffers
# ----------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind, so each gets a copy beside
# every load before placement.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE*_ASAP7_75t_* $master]} {
        dict set tie_masters $master 1
    }
}
foreach master [dict keys $tie_masters] {
    set lib_cell [lindex [get_lib_cells */$master] 0]
    set library [get_name [get_property $lib_cell library]]
    set pin [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -separation 0.5 $library/$master/$pin
}

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
source flow/lib/scan.tcl
scan_stitch_chains $scan_chains

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
# Placed after stitching, so they join no chain, and legalized with the
# rest in the next stage
source flow/lib/spares.tcl
place_spare_cells $spare_groups $spare_mix

# Stitching removes the tie cells and port buffers of scan_out, which the
# timer and the resizer of this session still hold. Repair therefore runs
# in a fresh session, from this database.
save_stage 3_1_global_place
