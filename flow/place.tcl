# ======================================================================
# place.tcl
# Electrical repair, legalization and placed timing
# ======================================================================
source flow/lib/stage.tcl

# ----------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------
load_views $timing_corners
read_db $build_dir/3_1_global_place.odb
read_constraints $sdc_file

set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_clock_layer-$max_route_layer
set_dont_use $kit_dont_use

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------
# The functional SDC holds scan_en at 0, and repair_design leaves a
# constant net alone. Its case is lifted for the repair, so that the net of
# one load per flop gets a buffer tree for the shift mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------
detailed_placement
optimize_mirroring

# Placement regions have served once the cells are legal. They are
# removed because check_placement fails on a block that still holds them
# (vector range error).
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
report_stage_timing 3_place
report_utilization 3_place
save_stage 3_place

# ----------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------
# A trial global route of the saved placement, for its congestion map and
# for timing on routed wire lengths. Nothing of it is kept.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -verbose -allow_congestion -congestion_report_file $build_dir/reports/3_place_congestion.rpt
estimate_parasitics -global_routing
utl::info FLW 43 [format "3_place: setup worst slack %.3f ns after the trial route" \
    [expr {[sta::worst_slack_cmd max] * 1e9}]]
