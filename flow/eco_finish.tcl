# ======================================================================
# eco_finish.tcl
# ECO database, netlist, parasitics and GDS
# ======================================================================
source flow/lib/stage.tcl
source flow/lib/backend.tcl
source flow/eco_edits.tcl
source flow/$level/eco.tcl

set route_dir $build_dir/eco_route
source $route_dir/start.tcl

# ----------------------------------------------------------------------
# Patched database with the new wiring
# ----------------------------------------------------------------------
# The routing session's wiring goes into the patched database rather than
# its DEF, which would lose the module hierarchy, and with it the net
# names by which the parasitics are read back
exec python3 flow/eco_def.py wiring $route_dir/routed.def $route_dir/nets.txt \
    $route_dir/wiring.tcl >@ stdout 2>@ stderr
source $route_dir/wiring.tcl

load_views $backend_corners
read_db $route_dir/patched.odb
eco_apply_wiring $eco_wiring

# ----------------------------------------------------------------------
# Spliced wiring against the held wiring
# ----------------------------------------------------------------------
# The routing session holds every other net as special wiring, and the
# detailed router does not judge every rule between a routed wire and a
# special one. In run clean-7 the partition's routing session ended with no
# marker, and the spliced database broke M2 corner spacing between the new
# net head_size_log[4] and the held net u_vgpr_alloc/_1455_. The spliced
# database is checked here. A held signal net that shares a marker with a
# routed net joins the nets to route, and the ECO target runs the routing
# session again while released.txt exists. Markers between held nets alone
# stood in the start database too, and are left to sign-off.
proc splice_markers {report routed_names} {
    set block [ord::get_db_block]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set count 0
    set release {}
    set stuck {}
    foreach {-> line} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        set names [lsort -unique [lmap {-> name} [regexp -all -inline {net:(\S+)} $line] {set name}]]
        set routed [lmap name $names {expr {[dict exists $routed_names $name] ? $name : [continue]}}]
        set held [lmap name $names {expr {[dict exists $routed_names $name] ? [continue] : $name}}]
        if {[llength $routed] == 0 || [llength $held] == 0} {
            continue
        }
        incr count
        foreach name $held {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                dict set release $name 1
            } else {
                dict set stuck $name 1
            }
        }
    }
    return [list $count [dict keys $release] [dict keys $stuck]]
}

set routed_names {}
foreach name [split [string trim [read [set channel [open $route_dir/nets.txt]]]] "\n"] {
    dict set routed_names $name 1
}
close $channel
set splice_report $route_dir/splice_drc.rpt
file delete $splice_report
drt::check_drc -box {0 0 0 0} -output_file $splice_report
lassign [splice_markers $splice_report $routed_names] splice_count splice_release splice_stuck
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
if {$splice_count == 0} {
    utl::info FLW 128 "The spliced wiring shares no routing marker with a held net."
} elseif {[llength $splice_release] && $round < $rounds} {
    set channel [open $route_dir/nets.txt a]
    puts $channel [join $splice_release "\n"]
    close $channel
    exec python3 flow/eco_def.py hold $route_dir/patched.def $route_dir/nets.txt \
        $kit_dir/lef/asap7_tech_1x_201209.lef $route_dir/held.def --blocked $route_dir/blocked.txt \
        >@ stdout 2>@ stderr
    set channel [open $route_dir/released.txt w]
    puts $channel $splice_count
    close $channel
    utl::warn FLW 129 "$splice_count routing markers between spliced and held wiring, [llength $splice_release] held nets released: $splice_release"
    exit 0
} else {
    utl::warn FLW 130 "$splice_count routing markers between spliced and held wiring stand after round $round of $rounds (held nets that cannot be released: $splice_stuck), see $splice_report."
}
set ::clock_tree_built 1
read_constraints $sdc_file

set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_clock_layer-$max_route_layer
set_dont_use $kit_dont_use
set_layer_adjustments $max_route_layer

# ----------------------------------------------------------------------
# Filler and checks
# ----------------------------------------------------------------------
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
# Parasitics, timing and clock arrivals
# ----------------------------------------------------------------------
extract_routed $build_dir/6_final.spef
report_backend_timing 6_final
report_cell_count 6_final
report_utilization 6_final

set channel [open $build_dir/reports/eco_clock.rpt w]
puts $channel [format "%-6s %-8s %10s %10s %10s %10s %10s %10s %s" Corner Clock "Mean ps" "After" \
    "Spread ps" "After" "Mean shift" "Worst" "Worst pin"]
foreach corner $backend_corners {
    lassign [dict get $arrivals_before $corner] mean spread count before
    lassign [eco_clock_arrivals $eco_clock $corner] mean_after spread_after count_after after
    lassign [eco_clock_shift $before $after] shift worst worst_pin
    set line [format "%-6s %-8s %10.1f %10.1f %10.1f %10.1f %10.2f %10.2f %s" $corner $eco_clock \
        $mean $mean_after $spread $spread_after $shift $worst $worst_pin]
    puts $channel $line
    utl::info FLW 122 "Clock arrivals: $line"
}
close $channel

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
eco_write_gds $build_dir/6_final.def $build_dir/6_final.gds
utl::info FLW 68 "Wrote $build_dir/6_final.gds."

# The time runs from the start of the patch session, routing rounds
# included
set eco_seconds [expr {([clock milliseconds] - $eco_start_time) / 1000.0}]
set channel [open $build_dir/reports/eco_figures.rpt a]
puts $channel [format "%-28s %.0f" "Script time, s" $eco_seconds]
close $channel
utl::info FLW 124 [format "%.0f s from the start database to the GDS." $eco_seconds]
