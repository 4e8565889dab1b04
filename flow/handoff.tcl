# ======================================================================
# handoff.tcl
# Hand-off views, constraints and pin order of a routed level
# ======================================================================
source flow/lib/stage.tcl

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# An ECO top places the ECO partition, whose views lie elsewhere
if {[info exists ::env(PARTITION_VIEWS)] && [info exists partition_views]} {
    set block_lefs [string map [list $partition_views $::env(PARTITION_VIEWS)] $block_lefs]
    set block_libs [string map [list $partition_views $::env(PARTITION_VIEWS)] $block_libs]
}

# ----------------------------------------------------------------------
# Timing model and abstract, one corner a session
# ----------------------------------------------------------------------
# With several corners loaded, every model gets the slow corner's
# clock-to-output. The SDC leaves the driving cells of the clock port and
# of the inputs off, and source latency is zeroed, because
# write_timing_model folds them into the arcs.
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    set role   [dict get {SS slow TT typical FF fast} $corner]

    load_views [list $corner]
    read_db $build_dir/6_final.odb
    set ::writing_views 1
    set ::clock_tree_built 1
    read_constraints $sdc_file
    set_kit_rc
    read_spef $build_dir/6_final.spef
    set_clock_latency -source 0 [all_clocks]

    write_timing_model -library_name ${design_name}_$role -cell_name $design_name \
        $out_dir/${design_name}_$role.lib
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
    }
    exit
}

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------
# The level's SDC sources the sign-off command's helpers and places its
# port budgets at the register nearest the mean clock arrival of this
# layout. The hand-off copy is written back from the timer, with that
# register named, so that it reads without either.
set mode $::env(MODE)

load_views {SS}
read_db $build_dir/6_final.odb
set_kit_rc
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints constraints/$design_name.$mode.sdc

write_sdc -no_timestamp $out_dir/$design_name.$mode.sdc

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------
# One line a pin, edge by edge, west to east or south to north
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set layer [[$box getTechLayer] getName]
                if {[$box yMin] <= [$die yMin]} {
                    lappend pins [list south $x [$bterm getName] $layer $x $y]
                } elseif {[$box yMax] >= [$die yMax]} {
                    lappend pins [list north $x [$bterm getName] $layer $x $y]
                } elseif {[$box xMin] <= [$die xMin]} {
                    lappend pins [list west $y [$bterm getName] $layer $x $y]
                } else {
                    lappend pins [list east $y [$bterm getName] $layer $x $y]
                }
            }
        }
    }

    set channel [open $out_dir/$design_name.pins w]
    puts $channel "# $design_name pin order, written by flow/handoff.tcl from the routed database"
    puts $channel "# edge  index  pin  layer  x_um  y_um"
    foreach edge {south north west east} {
        set index 0
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge position name layer x y
            puts $channel [format "%-5s %4d  %-24s %-3s %9.3f %9.3f" $edge $index $name $layer \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr index
        }
    }
    close $channel
}
