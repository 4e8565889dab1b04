# ======================================================================
# finish.tcl
# Hold repair, filler, final database, netlist and GDS
# ======================================================================
source flow/lib/stage.tcl
source flow/lib/backend.tcl

# ----------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------
# The stage runs twice. The first round starts from the routed database
# with the route stage's extraction, balances the trees a last time and
# repairs; its result is routed, saved as 5_3_repair and extracted again.
# The second starts from there and repairs once more only what misses on
# the parasitics of that final routing, since the first round's new nets
# had only wire-load estimates (EST-0027): in run clean-5 the top's hold
# fell from the 25 ps it was repaired to to 7 ps, and one net's slew came
# to 319.9 ps against 320. The second round then adds the filler and
# writes the final database, netlist and GDS.
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 2}]
set input_stage [expr {$round == 1 ? "5_route" : "5_3_repair"}]

# A round whose router stopped on a pin resumes from the database that it
# wrote then (RESUME=1), in a fresh session, with its repair already done
set resume $build_dir/6_${round}_stopped
set resuming [expr {[info exists ::env(RESUME)] && $::env(RESUME) && [file exists $resume.odb]}]
if {!$resuming} {
    file delete $resume.odb $resume.pins
}

load_views $backend_corners
read_db [expr {$resuming ? "$resume.odb" : "$build_dir/$input_stage.odb"}]
set ::clock_tree_built 1
read_constraints $sdc_file

set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_clock_layer-$max_route_layer
set_dont_use $kit_dont_use
set_layer_adjustments $max_route_layer

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------
# Hold, slew and capacitance are judged on the route stage's extraction.
# Where they miss, repair adds its buffers, and only the nets of new or
# moved cells are routed again. The round runs here, on the saved
# database, because extraction drops the router's patches from the wires
# held in memory. Incremental global route in a fresh session reported
# congestion in a trial, so it is allowed there and left to the detailed
# router.
foreach corner $backend_corners {
    read_spef -corner $corner $build_dir/$input_stage.spef
}
read_constraints $sdc_file
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# A register left far from its leaf buffer breaks the 60 ps clock-pin slew
# limit at TT, which the flow's slow and fast corners do not show. In run
# simd-route-3 the partition's tree left one 100 um from its leaf. Such
# leaves are mended in the repair round, as the top's are after its tree.
set leaf_span 60
set wide_leaves [llength [wide_register_leaves $leaf_span]]

# Lone flops that the tree builder clocked from a branch net, 96 um from
# its buffer for a spare flop of the partition in run simd-route-3, get a
# leaf buffer of their own in the same round
set branch_distance 20
set branch [branch_flops $branch_distance]
# A copy farther than this (um) from its leaf buffer is fed by repeaters
# (see attach_macro_clocks), as a leaf spans no more (leaf_span)
set branch_reach 60
# A level with hardened blocks balances its tree against theirs a last
# time, on extracted wires
set block_clock_gap [expr {[info exists block_clock_port] ? [level_block_clock_gap] : 0}]
set block_clock_off [expr {[info exists block_clock_port] && abs($block_clock_gap) > $block_clock_tolerance}]

# A round repairs when hold at FF or SS is more than 2 ps under the
# margin that it repairs to, or a slew comes within 3% of its limit
set hold_trigger [expr {($hold_margin - 2) / 1000.0}]
set slew_trigger 0.03
utl::info FLW 87 [format "Finishing round %d from %s: setup SS %.3f ns, hold FF %.3f SS %.3f ns, slew within %.1f%% of its limit, %d slew and capacitance misses." \
    $round $input_stage [slack_ns SS max] [slack_ns FF min] [slack_ns SS min] \
    [expr {100.0 * [sta::max_slew_check_slack_limit]}] $electrical]

set route_repair [expr {[info exists route_repair] ? $route_repair : 1}]
set unroute_reach [expr {[info exists unroute_reach] ? $unroute_reach : 0}]
if {$resuming} {
    utl::info FLW 132 "Finishing round $round resumes detailed routing from $resume.odb."
    route_detailed $build_dir/reports/6_${round}_drc.rpt $resume
} elseif {!$route_repair} {
    report_backend_timing 6_1_no_repair
    utl::warn FLW 74 "Repair on extracted wires is off at this level, $electrical slew and capacitance misses stand."
} elseif {$wide_leaves > 0 || [llength $branch] > 0 || $block_clock_off
          || [slack_ns FF min] < $hold_trigger || [slack_ns SS min] < $hold_trigger
          || [slack_ns SS max] < 0
          || $electrical > 0 || [sta::max_slew_check_slack_limit] < $slew_trigger} {
    report_backend_timing 6_${round}_before_repair
    set before [placement_snapshot]
    global_route -start_incremental
    if {$block_clock_off} {
        level_rebalance_block_clocks final 1
    }
    split_wide_leaves $leaf_span

    # A rehung flop's nets are routed again as if it had moved, and the
    # branch net it left loses its wires, which still reach its pin
    rehang_branch_flops $branch $branch_reach
    foreach entry $branch {
        lassign $entry inst net
        dict unset before [$inst getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    repair_electrical $slew_margin
    repair_hold $hold_margin
    if {[info exists block_input_hold_master]} {
        mend_block_input_hold $hold_margin $block_input_hold_setup_margin $block_input_hold_master 4
    }

    # Hold buffers that went in while the trees stood apart can now cost
    # setup: in run top-route-5, six on each retire input left setup at
    # -23 ps after the last balance. Extraction can cost it too, against
    # the wider setup uncertainty of a block's inputs. Setup is repaired
    # last, because the nets that its trials touch are then timed on their
    # global routes, from which repair_design could not build a routed
    # net's tree (RSZ-0074 in a trial on run clean-10's top).
    if {[slack_ns SS max] < 0} {
        repair_timing -setup -repair_tns 100 -max_passes 20 -skip_gate_cloning
    }
    detailed_placement
    check_placement -verbose

    unroute_changed $before $unroute_reach
    global_route -end_incremental -allow_congestion
    route_detailed $build_dir/reports/6_${round}_drc.rpt $resume
} else {
    utl::info FLW 88 "Finishing round $round repairs nothing."
}

# The first round ends with its routed database and its extraction
if {$round == 1} {
    save_stage 5_3_repair
    extract_routed $build_dir/5_3_repair.spef
    if {[info exists block_clock_port]} {
        level_block_clock_gap
    }
    report_backend_timing 5_3_repair
    report_cell_count 5_3_repair
    exit
}

# ----------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------
# Plain filler closes every row, in each Vt, because a gap takes filler
# of its neighbours' implant. Decap cells are left out, since their M1 can
# break spacing to wires that are already routed.
set fillers {}
foreach vt $vt_list {
    lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------
save_stage 6_final

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_def $build_dir/6_final.def

# ----------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------
extract_routed $build_dir/6_final.spef
if {[info exists block_clock_port]} {
    level_block_clock_gap
}
report_backend_timing 6_final
report_cell_count 6_final
report_utilization 6_final

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# KLayout reads the DEF with the platform's layer map and places the kit's
# cells as instances of their own GDS. The technology file names the LEFs
# relative to the DEF's folder, where it is written, since a LEF it cannot
# find costs the vias with only a warning. The fakeram macros have no
# GDS and stay empty cells.
set lefs [list $kit_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vt_list {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
    lappend gds_files $kit_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
foreach master $macro_masters {
    lappend lefs [kit_macro_lef $master]
}
lappend lefs {*}$block_lefs
if {[info exists block_gds]} {
    lappend gds_files {*}$block_gds
}

set layout_tech $build_dir/6_final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $kit_dir/KLayout/asap7.lyt --output $layout_tech \
    --lef-files {*}$lefs --reference-dir $build_dir

set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design_name -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$layout_tech -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
utl::info FLW 68 "Wrote $build_dir/6_final.gds."
