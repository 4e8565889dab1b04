# ======================================================================
# views.tcl
# Abstract and timing model of the hardened partition
# ======================================================================
source flow/lib/stage.tcl

# One corner a session. With several corners loaded, every model gets the
# slow corner's clock-to-output, which would hide hold misses at the top.
set corner $::env(CORNER)
set role   [dict get {SS slow TT typical FF fast} $corner]
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]

load_views [list $corner]
read_db $build_dir/$source.odb

# The SDC leaves the driving cells of the clock port and of the inputs off
# while views are written, because write_timing_model would add the first
# to every arc and each input's to that input's setup and hold arcs.
set ::writing_views 1
set routed [expr {$source eq "6_final"}]
set ::clock_tree_built $routed
read_constraints $sdc_file
set_kit_rc
if {$routed} {
    read_spef $build_dir/6_final.spef
} else {
    estimate_parasitics -placement
}

# Source latency is zeroed, since write_timing_model folds it into every arc
set_clock_latency -source 0 [all_clocks]

file mkdir $build_dir/views
write_timing_model -library_name ${design_name}_$role -cell_name $design_name \
    $build_dir/views/${design_name}_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
}

# Mean latency of the registers from the clock port, the mean of each
# register's early and late arrival, as the SDC's port budgets count it.
# The top balances its tree against the partitions' pins plus this figure.
set latency_file $build_dir/views/${design_name}_${role}_latency.txt
set channel [open $latency_file w]
puts $channel "# Mean register latency in ps at $corner, from the routed database\n# with its extracted parasitics, written by flow/views.tcl"
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        puts $channel [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
}
close $channel
