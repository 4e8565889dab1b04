# ======================================================================
# floorplan.tcl
# Top-level strip, partitions, SRAMs, pins and keep-outs
# ======================================================================

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_kit_tracks

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[kit_site_object] getWidth]]

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# In a row along the south edge, SIMD 0 to the west, above the band that
# holds the simdK_ port buffers
set partition_y [expr {$core_y0 + $buffer_band}]
for {set simd 0} {$simd < 4} {incr simd} {
    set x [expr {$core_x0 + $simd * ($partition_width + $partition_channel)}]
    place_macro -macro_name u_simd$simd -location [list $x $partition_y] -orientation R0 -exact
}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
        dict set srams $master [$inst getName]
    }
}
if {[dict size $srams] != 3} {
    utl::error FLW 110 "Expected one each of $macro_masters, found [dict keys $srams]."
}

# All three against the north core edge, either side of the dispatch and
# register-port logic. The descriptor SRAM is mirrored so that its pins
# face that logic. The extent SRAM hangs below the queue, pins the same
# way.
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set top_y    $core_y1

set descriptors [dict get $srams fakeram7_64x256]
set x [snap_down [expr {$middle_x - $sram_gap / 2.0 - 33.25}] $site_width]
set y [snap_down [expr {$top_y - 46.8}] $macro_y_pitch]
place_macro -macro_name $descriptors -location [list $x $y] -orientation MY

set queue [dict get $srams fakeram7_128x64]
set queue_x [snap_down [expr {$middle_x + $sram_gap / 2.0}] $site_width]
set queue_y [snap_down [expr {$top_y - 21.6}] $macro_y_pitch]
place_macro -macro_name $queue -location [list $queue_x $queue_y] -orientation R0

set extents [dict get $srams fakeram7_64x28]
set y [expr {$queue_y - [snap_up [expr {6.0 + 2 * $macro_halo}] $macro_y_pitch]}]
place_macro -macro_name $extents -location [list $queue_x $y] -orientation R0

# ----------------------------------------------------------------------
# Assignment registers
# ----------------------------------------------------------------------
# The flops that drive each partition's wg_ pins are held in a band right
# above that partition. Left free, the placer pulls them to the selection
# logic in the middle, and the far partitions' inputs cross the strip.
for {set simd 0} {$simd < 4} {incr simd} {
    set partition [$block findInst u_simd$simd]
    set box [$partition getBBox]
    set nets {}
    foreach iterm [$partition getITerms] {
        if {[string match wg_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set band_y [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
    hold_registers assignment_simd$simd [list [ord::dbu_to_microns [$box xMin]] $band_y \
        [ord::dbu_to_microns [$box xMax]] [expr {$band_y + $assignment_band}]] $nets
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------
# The channels between partitions lose their rows with the keep-out,
# being narrower than a tapped row.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# ----------------------------------------------------------------------
# Pins of the partitions' own ports
# ----------------------------------------------------------------------
# Each simdK_ port sits on the south edge right below the pin of the same
# name on partition K, and each pass-through scan port on the north edge
# above its pin, so the order is the partition's own and every wire is
# straight. A port that the top drives itself, such as a constant bit,
# still takes the place of its partition pin.
proc partition_pin {bterm} {
    set block [ord::get_db_block]
    if {[regexp {^simd([0-3])_(.+)$} [$bterm getName] -> simd pin]} {
        return [[$block findInst u_simd$simd] findITerm $pin]
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set iterm [lindex [$net getITerms] 0]
        if {[[[$iterm getInst] getMaster] getName] eq "wla_simd"} {
            return $iterm
        }
    }
    return NULL
}

set routing_layer [[ord::get_db_tech] findLayer $pin_layer]
set pin_width [ord::dbu_to_microns [$routing_layer getWidth]]
set placed {}
foreach bterm [$block getBTerms] {
    set iterm [partition_pin $bterm]
    if {$iterm eq "NULL"} {
        continue
    }
    set pin_box [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    if {[$pin_box yMin] < ([$inst_box yMin] + [$inst_box yMax]) / 2} {
        set y [expr {$pin_depth / 2.0}]
    } else {
        set y [expr {$die_height - $pin_depth / 2.0}]
    }
    place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $y] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    lappend placed [$bterm getName]
}

# ----------------------------------------------------------------------
# Dispatch, register-port, clock and reset pins
# ----------------------------------------------------------------------
# On the north edge over the logic between the SRAMs, clocks in the
# middle
set north_pins {}
foreach port {disp_valid disp_ready disp_data scan_en} {
    lappend north_pins {*}[port_bits $port]
}
lappend north_pins core_clk core_rst_n csr_clk csr_rst_n
foreach port {csr_req csr_we csr_addr csr_wdata csr_ack csr_rdata} {
    lappend north_pins {*}[port_bits $port]
}
foreach chain {16 17 18} {
    lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $north_pins north $pin_layer \
    [expr {$middle_x - $sram_gap / 2.0}] [expr {$middle_x + $sram_gap / 2.0}] $pin_depth

set count [expr {[llength $placed] + [llength $north_pins]}]
if {$count != [llength [$block getBTerms]]} {
    utl::error FLW 111 "Placed $count pins of [llength [$block getBTerms]] ports."
}
