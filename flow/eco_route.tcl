# ======================================================================
# eco_route.tcl
# Routing of an ECO's nets with all others held
# ======================================================================
source flow/lib/stage.tcl
source flow/lib/backend.tcl
source flow/$level/eco.tcl

set route_dir $build_dir/eco_route

# ----------------------------------------------------------------------
# Held database
# ----------------------------------------------------------------------
# Every net but the ECO's is special wiring here, which the routers take
# as fixed shapes
read_kit_lef $vt_list [concat [lmap master $macro_masters {kit_macro_lef $master}] $block_lefs]
read_def $route_dir/held.def

set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_clock_layer-$max_route_layer
set_layer_adjustments $max_route_layer

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

# Held signal nets named in the router's markers. Clock and supply nets
# stay held, so that the tree keeps its wiring.
proc marker_nets {report} {
    set block [ord::get_db_block]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names {}
    foreach {-> line} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                dict set names $name 1
            }
        }
    }
    return [dict keys $names]
}

# Boxes of the markers in DEF units, grown by a margin in um
proc marker_boxes {report margin} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set grow [expr {round($margin * 1000)}]
    set boxes {}
    foreach {-> x0 y0 x1 y1 layer} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        lappend boxes [list $layer [format "%d %d %d %d" [expr {round($x0 * 1000) - $grow}] [expr {round($y0 * 1000) - $grow}] \
            [expr {round($x1 * 1000) + $grow}] [expr {round($y1 * 1000) + $grow}]]]
    }
    return $boxes
}

# Layers whose held wires may crowd a marker: M2 and M3, where new pins are
# reached, the marker's own layer, and for a cut layer the two metals that
# it joins
proc marker_layers {layer} {
    set layers {M2 M3}
    if {[regexp {^V(\d+)$} $layer -> index]} {
        lappend layers $layer M$index M[expr {$index + 1}]
    } else {
        lappend layers $layer
    }
    return [lsort -unique $layers]
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------
# A new pin can sit under a held wire, which the router cannot move, so
# that it stops on shorts it cannot mend. Every held signal net in a
# marker is then released: it joins the nets to route, the held DEF is
# written again, and the ECO target runs this session once more while
# released.txt exists. Released within one session, such a net still
# showed its old wiring in the router's markers. In the partition's first
# run, 9 of 633 markers were left after five passes, each against one
# held net.
global_route -congestion_report_file $route_dir/congestion.rpt -verbose

set report $route_dir/drc.rpt
file delete $report $route_dir/released.txt
detailed_route -output_drc $report -droute_end_iter 5 -verbose 1

set markers [drc_markers $report]
if {$markers > 0} {
    # Held nets in the markers are released. Where the markers lie between
    # routed nets alone, every held signal net within half a micron of them
    # is released, on M2 and M3 and on the marker's layers: in the top's
    # first run two shorts between new nets stayed through ten more
    # passes, and in run clean-4 a V5 cut-spacing marker of a new net
    # stayed beside two held M6 nets. Clock nets stay held, since a
    # micron's reach took in a clock root there.
    set released [marker_nets $report]
    if {[llength $released]} {
        set channel [open $route_dir/nets.txt a]
        puts $channel [join $released "\n"]
        close $channel
    } else {
        set channel [open $route_dir/blocked.txt a]
        foreach entry [marker_boxes $report 0.5] {
            lassign $entry marker_layer box
            foreach layer [marker_layers $marker_layer] {
                puts $channel "$layer $box signal"
            }
        }
        close $channel
    }
    set channel [open $route_dir/released.txt w]
    puts $channel $markers
    close $channel
    set before [llength [read_lines $route_dir/nets.txt]]
    exec python3 flow/eco_def.py hold $route_dir/patched.def $route_dir/nets.txt \
        $kit_dir/lef/asap7_tech_1x_201209.lef $route_dir/held.def --blocked $route_dir/blocked.txt \
        >@ stdout 2>@ stderr
    if {[llength [read_lines $route_dir/nets.txt]] == $before && ![llength $released]} {
        utl::error FLW 125 "$markers routing markers left and no held net near them, see $report."
    }
    utl::warn FLW 126 "$markers routing markers left, [llength $released] held nets in them released."
} else {
    write_def $route_dir/routed.def
    utl::info FLW 127 "Detailed route left no markers."
}
