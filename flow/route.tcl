# ======================================================================
# route.tcl
# Global route, repair on routed wires and detailed route
# ======================================================================
source flow/lib/stage.tcl
source flow/lib/backend.tcl

# ----------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------
load_views $backend_corners
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file

set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_clock_layer-$max_route_layer
set_dont_use $kit_dont_use

set_layer_adjustments $max_route_layer

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# The stage stops if any overflow is left, and -verbose puts the usage of
# each layer in the log.
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints $sdc_file
report_backend_timing 5_1_global_route

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------
# Cells that repair adds or moves are legalized and their nets routed
# again, inside one incremental round.
global_route -start_incremental

repair_electrical $slew_margin
repair_timing -setup -repair_tns 100

repair_hold $hold_margin_route

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
read_constraints $sdc_file
report_backend_timing 5_2_repair

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
# The router keeps to the layers that set_routing_layers gave. Its result
# depends on its thread count, which the stage pins (NUM_CORES, 4 unless
# set).
route_detailed $build_dir/reports/5_route_drc.rpt

# ----------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------
# The database is written before extraction, which drops the router's
# patches from the wires.
save_stage 5_route

extract_routed $build_dir/5_route.spef
report_backend_timing 5_route
report_cell_count 5_route
report_utilization 5_route
