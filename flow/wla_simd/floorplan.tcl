# ======================================================================
# floorplan.tcl
# Partition outline, SRAM placement, pins and keep-outs
# ======================================================================

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_kit_tracks

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set site_width [ord::dbu_to_microns [[kit_site_object] getWidth]]

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------
set staging {}
set wave_table {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 {
            if {![regexp {u_bank_([ab][01])[./]u_macro$} $name -> bank]} {
                utl::error FLW 100 "Staging SRAM $name is not in a u_bank_* wrapper."
            }
            dict set staging $bank $name
        }
        fakeram_32x46 {
            lappend wave_table $name
        }
    }
}
if {[dict size $staging] != 4 || [llength $wave_table] != 4} {
    utl::error FLW 101 "Expected 4 staging and 4 wave-table SRAMs, found [dict size $staging] and [llength $wave_table]."
}
set wave_table [lsort -dictionary $wave_table]

set staging_width 33.25
set wave_width    6.08
set wave_height   11.2

# Staging pairs. Bank A is mirrored so that its pin edge faces bank B's
# across the channel: bits 0 to 255 (A0, B0) to the west, 256 to 511 (A1,
# B1) to the east. The outer macros sit on the core edge, since a row
# shorter than 14 um beside them could hold no tap.
set a0_x $core_x0
set b0_x [snap_up [expr {$a0_x + $staging_width + $channel_width}] $site_width]
set b1_x [snap_down [expr {$core_x1 - $staging_width}] $site_width]
set a1_x [snap_down [expr {$b1_x - $channel_width - $staging_width}] $site_width]
set staging_y [expr {$core_y0 + $macro_y}]

place_macro -macro_name [dict get $staging a0] -location [list $a0_x $staging_y] -orientation MY
place_macro -macro_name [dict get $staging b0] -location [list $b0_x $staging_y] -orientation R0
place_macro -macro_name [dict get $staging a1] -location [list $a1_x $staging_y] -orientation MY
place_macro -macro_name [dict get $staging b1] -location [list $b1_x $staging_y] -orientation R0

# Wave table, two columns of two between the pairs, their pin edges facing
# each other across a routing gap. They stand at the top of the middle
# band, nearest the wave-table logic in the north band. The strips beside
# them are narrower than a tapped row and are left without rows.
set middle_x [expr {($b0_x + $staging_width + $a1_x) / 2.0}]
set west_x  [snap_down [expr {$middle_x - $wave_gap / 2.0 - $wave_width}] $site_width]
set east_x  [snap_up [expr {$middle_x + $wave_gap / 2.0}] $site_width]
set upper_y [expr {$staging_y + [snap_down [expr {46.8 - $wave_height}] $macro_y_pitch]}]
set lower_y [expr {$upper_y - [snap_up [expr {$wave_height + 2 * $macro_halo}] $macro_y_pitch]}]

place_macro -macro_name [lindex $wave_table 0] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [lindex $wave_table 1] -location [list $west_x $lower_y] -orientation MY
place_macro -macro_name [lindex $wave_table 2] -location [list $east_x $upper_y] -orientation R0
place_macro -macro_name [lindex $wave_table 3] -location [list $east_x $lower_y] -orientation R0

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------
# Rows are cut around every macro by the keep-out and short row pieces
# are dropped, so no cell can land beside an SRAM's pins or in a strip
# that no tap reaches.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# ----------------------------------------------------------------------
# South pins, in the SIMD's lane and bank order
# ----------------------------------------------------------------------
set south_pins {}
foreach port {ret_valid ret_slot lnc_valid lnc_data vrf_valid vrf_last vrf_slot vrf_addr vrf_credit} {
    lappend south_pins {*}[port_bits $port]
}
foreach bank {0 1 2 3} {
    for {set lane $bank} {$lane < 16} {incr lane 4} {
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend south_pins "vrf_data\[[expr {32 * $lane + $bit}]\]"
        }
    }
}
place_edge_pins $south_pins south $pin_layer $core_x0 $core_x1 $pin_depth

# ----------------------------------------------------------------------
# Launch registers
# ----------------------------------------------------------------------
# An output port leaves its register only 576 ps of the cycle, so the
# launch registers are held in the south band below their pins. The long
# wire from the wave table in the north band then lies before them.
set launch_nets {}
set launch_x1 $core_x0
foreach bterm [$block getBTerms] {
    if {[string match lnc_* [$bterm getName]]} {
        lappend launch_nets [$bterm getNet]
        set launch_x1 [expr {max($launch_x1, [ord::dbu_to_microns [[$bterm getBBox] xMax]])}]
    }
}
hold_registers launch_registers [list $core_x0 $core_y0 \
    [expr {$launch_x1 + $launch_margin}] [expr {$core_y0 + $macro_y - $macro_halo}]] $launch_nets

# ----------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------
# The top's assignment registers and clock entry lie above. The clock
# enters at the middle of the edge.
set wg_data [port_bits wg_data]
set north_pins {}
foreach port {scan_in scan_en core_rst_n wg_valid} {
    lappend north_pins {*}[port_bits $port]
}
lappend north_pins {*}[lrange $wg_data 0 75] core_clk {*}[lrange $wg_data 76 end]
foreach port {wg_admit avail_slots avail_run done_valid done_tag scan_out} {
    lappend north_pins {*}[port_bits $port]
}
place_edge_pins $north_pins north $pin_layer $core_x0 $core_x1 $pin_depth

set placed [expr {[llength $south_pins] + [llength $north_pins]}]
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 102 "Placed $placed pins of [llength [$block getBTerms]] ports."
}
