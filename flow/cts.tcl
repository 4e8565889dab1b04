# ======================================================================
# cts.tcl
# Clock tree, timing repair at both corners and legalization
# ======================================================================
source flow/lib/stage.tcl
source flow/lib/backend.tcl

# ----------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------
load_views $backend_corners
read_db $build_dir/3_place.odb
read_constraints $sdc_file

set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_clock_layer-$max_route_layer
set_dont_use $kit_dont_use

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M4 to M6. M5 (19 ohm/um) stands for the clock wires instead.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
source flow/$level/clock.tcl

# The tree's buffers are legalized before repair reads their delays,
# outside the level's keep-outs for clock buffers (in dbu)
set keepouts {}
foreach box $clock_keepouts {
    lappend keepouts [odb::dbBlockage_create [ord::get_db_block] {*}$box]
}
detailed_placement
foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
}

# Port budgets count from the mean clock arrival at the registers, which
# exists only now. The SDC is read again to take it.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $sdc_file
report_backend_timing 4_cts_tree

# A level with hardened blocks balances its tree against theirs again on
# the legalized tree, before hold repair reads the offset between them.
# The estimate that the level's clock script balances on moved the top's
# registers 64 ps in legalization in run top-route-5, so repair put hold
# buffers on the partitions' inputs for an offset that was not there.
if {[info exists block_clock_port]} {
    if {[llength [level_rebalance_block_clocks cts]] > 0} {
        detailed_placement
        estimate_parasitics -placement
        read_constraints $sdc_file
        level_block_clock_gap
    }
    report_backend_timing 4_cts_balance
}

# A level with one clock that gives a tolerance has its port registers
# brought toward the mean arrival of all its registers, from which the
# port budgets count
if {[info exists port_register_tolerance]} {
    level_port_registers $port_register_tolerance $clock_buffer
    report_backend_timing 4_cts_level
}

# ----------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------
# With the tree in place, each clock's chains are stitched again in the
# tree's order (scan_restitch_by_tree), before hold repair reads them
source flow/lib/scan.tcl
scan_restitch_by_tree $scan_chains
estimate_parasitics -placement
read_constraints $sdc_file
report_backend_timing 4_cts_chains

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
repair_timing -setup -repair_tns 100

repair_hold $hold_margin_cts

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_backend_timing 4_cts
report_cell_count 4_cts
report_utilization 4_cts
save_stage 4_cts
