# ======================================================================
# eco.tcl
# Functional ECO on a level's routed database
# ======================================================================
source flow/lib/stage.tcl
source flow/lib/backend.tcl
source flow/eco_edits.tcl
source flow/$level/eco.tcl

set eco_start_time [clock milliseconds]
set start_dir   [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build_dir/start"}]
set eco_netlist [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : "$build_dir/1_synth.v"}]

# ----------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------
load_views $backend_corners
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_file

set_kit_rc
set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_clock_layer-$max_route_layer
set_dont_use $kit_dont_use
set_layer_adjustments $max_route_layer

foreach corner $backend_corners {
    read_spef -corner $corner $start_dir/6_final.spef
}
read_constraints $sdc_file
report_backend_timing eco_start
set arrivals_before {}
foreach corner $backend_corners {
    dict set arrivals_before $corner [eco_clock_arrivals $eco_clock $corner]
}

set snapshot [placement_snapshot]
set placed_before 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr placed_before
    }
}

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
set summary [eco_make_patch $start_dir/6_final.v $eco_netlist $build_dir/eco_patch.tcl]

remove_fillers

set gates [eco_add_cells $eco_cells]
lassign [eco_add_flops $eco_flops] flops scan_pins
lassign [eco_rewire $eco_rewire] left_nets joined_nets
set left   [lmap net $left_nets {$net getName}]
set joined [lmap net $joined_nets {$net getName}]
lassign [eco_move_clocks $eco_clock_moves] clock_nets moved_scan_pins
set scan_pins [concat $scan_pins $moved_scan_pins]
lassign [eco_sweep $left] swept swept_inputs
utl::info FLW 120 "[llength $gates] gates and [llength $flops] flops added,\
    [llength $eco_rewire] pins moved, [llength $swept] dead gates removed."

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# New flops start at their neighbours, and gates at the mean of what they
# connect
set anchors {}
foreach entry $eco_flops {
    lassign $entry name master d_net qn_net neighbour
    dict set anchors $name [[[ord::get_db_block] findInst $neighbour] getLocation]
}
set sites [eco_sites [concat $gates $flops] $anchors]
lassign [eco_use_spares $gates $sites $eco_spare_reach] gates spares tie_nets
eco_place_at [concat $gates $flops] $sites

# ----------------------------------------------------------------------
# Hold on the new paths
# ----------------------------------------------------------------------
# A changed D input can sit on a short path (owed_large_q, fed back from
# its own output, had 11 ps of hold slack at FF), so each changed or new
# D input gets buffers up to the flow's hold margin. The new nets have no
# parasitics yet, which errs early for hold.
set endpoints {}
foreach entry $eco_rewire {
    lassign $entry inst_name pin
    lappend endpoints [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
}
foreach flop $flops {
    lappend endpoints [$flop findITerm D]
}
eco_hold_buffers $endpoints $hold_margin $eco_hold_buffer

# The new links of the scan chains, and the links of a register whose
# clock pin moved, are timed with scan_en free, as the flow's hold repair
# times the scan links. OpenSTA passes no rising edge through a clock gate
# whose SE is held at 1, so with scan_en held at 1 every register behind a
# clock gate was untimed here, and the link into desc_data[118]_reg, 15.3
# ps short of hold at FF in run clean-8, got no buffer.
unset_case_analysis [get_ports scan_en]
eco_hold_buffers $scan_pins $hold_margin $eco_hold_buffer
set_case_analysis 0 [get_ports scan_en]

# A level that names a drive buffer mends slew on the changed nets, judged
# on placement estimates, which the routed parasitics of the start
# database do not cover. At the top, the spare gates of the fence
# synchronizers' paths stand up to 40 um from their planned sites, and on
# run clean-11's flow a spare NAND2x1 drove 24.5 fF into
# u_csr/g_fence_sync[0].u_fence_sync/meta_q_reg/D: 409 ps of slew at SS at
# sign-off, against 320 ps, where its estimate read 358 ps.
set drive_buffers {}
if {[info exists eco_drive_buffer]} {
    set drive_buffers [eco_drive_buffers [concat [eco_added $snapshot] $spares] \
        $eco_slew_limit $slew_margin $eco_drive_buffer]
}

set added [eco_added $snapshot]
eco_legalize $added

# ----------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------
# Every net on a new, reused or rewired pin loses its wires and is routed
# again: the clock leaves and scan enables that gained a flop, the scan
# links around each new flop, and the nets that a removed gate read.
set touched {}
foreach name [lsort -unique [concat $left $joined $clock_nets $swept_inputs $tie_nets]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        lappend touched $net
    }
}
set rerouted [eco_unroute [concat $added $spares] $touched]
utl::info FLW 121 "[llength $rerouted] nets to route again."

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && ![[$inst getMaster] isFiller]
        && [lindex [dict get $snapshot $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
set hold_buffers [expr {[llength $added] - [llength $gates] - [llength $flops] - [llength $drive_buffers]}]
set channel [open $build_dir/reports/eco_figures.rpt w]
puts $channel [format "%-28s %s" "Placed cells at start" $placed_before]
puts $channel [format "%-28s %s" "Cells added" [llength $added]]
puts $channel [format "%-28s %s" "  Gates" [llength $gates]]
puts $channel [format "%-28s %s" "  Flops" [llength $flops]]
puts $channel [format "%-28s %s" "  Hold buffers" $hold_buffers]
puts $channel [format "%-28s %s" "  Drive buffers" [llength $drive_buffers]]
puts $channel [format "%-28s %s" "Spare gates used" [llength $spares]]
puts $channel [format "%-28s %s" "Dead gates removed" [llength $swept]]
puts $channel [format "%-28s %s" "Start cells moved" $moved]
puts $channel [format "%-28s %s" "Nets to route" [llength $rerouted]]
foreach name $swept {
    puts $channel [format "%-28s %s" "Removed" $name]
}
foreach inst $spares {
    puts $channel [format "%-28s %s" "Spare used" [$inst getName]]
}
close $channel
utl::info FLW 123 [format "%d cells added (%d gates, %d flops, %d hold buffers, %d drive buffers), %d spares used,\
    %d removed, %d start cells moved, %d nets to route." [llength $added] [llength $gates] \
    [llength $flops] $hold_buffers [llength $drive_buffers] [llength $spares] [llength $swept] $moved [llength $rerouted]]

# ----------------------------------------------------------------------
# Routing session
# ----------------------------------------------------------------------
# The changed nets are routed in a session of their own, in which every
# other net is special wiring, so that the router neither moves nor
# reroutes them (flow/eco_route.tcl). The held copy of the DEF is made
# here, and the finishing session copies the new wiring into the patched
# database.
set route_dir $build_dir/eco_route
file mkdir $route_dir
write_db $route_dir/patched.odb
write_def $route_dir/patched.def
set channel [open $route_dir/nets.txt w]
puts $channel [join $rerouted "\n"]
close $channel
set channel [open $route_dir/start.tcl w]
puts $channel [list set arrivals_before $arrivals_before]
puts $channel [list set eco_start_time $eco_start_time]
close $channel

# New flops and XORs have metal of their own on M2, and the router does
# not check held wiring against a cell: in the partition's first run, two
# new flops sat under held M2 wires, which shorted their pins in the GDS.
# Such wires are released with the changed nets.
set m2 [[ord::get_db_tech] findLayer M2]
set margin [$m2 getSpacing]
set channel [open $route_dir/blocked.txt w]
foreach inst $added {
    set master [$inst getMaster]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    set on_m2 0
    foreach shape $shapes {
        if {[$shape getTechLayer] eq $m2} {
            set on_m2 1
        }
    }
    if {!$on_m2} {
        continue
    }
    set box [$inst getBBox]
    puts $channel [format "M2 %d %d %d %d" [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
close $channel

exec python3 flow/eco_def.py hold $route_dir/patched.def $route_dir/nets.txt \
    $kit_dir/lef/asap7_tech_1x_201209.lef $route_dir/held.def --blocked $route_dir/blocked.txt >@ stdout 2>@ stderr
