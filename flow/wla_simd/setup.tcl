# ======================================================================
# setup.tcl
# Partition settings by flow stage
# ======================================================================

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set design_name   wla_simd
set sdc_file      constraints/wla_simd.func.sdc
set macro_masters {fakeram7_64x256 fakeram_32x46}
set block_lefs    {}
set block_libs    {}
set scan_chains   {core_clk {0 1 2 3}}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Outline at 46% starting utilization and about 2:1, from the synthesized
# netlist (1_synth.stat):
#
#   standard cells                        1,744 um2
#   4 x fakeram7_64x256, 33.25 x 46.8     6,224 um2
#   4 x fakeram_32x46,    6.08 x 11.2       272 um2
#   core area  = 8,240 / 0.46            17,913 um2
#   core height = sqrt(17,913 / 2)        94.6 um, rounded to 350 rows (94.5)
#   core width  = 2 x 94.5                189.0 um, rounded to 189.216
#   starting utilization = 8,240 / (189.216 x 94.5) = 46.1%
#
# The die adds 1.08 um on every side for the pins and the ends of the
# supply straps. Its width (191.376) is a multiple of 0.432 um, the common
# pitch of the sites (0.054) and the M5 tracks (0.048), so every copy that
# the top places on that pitch keeps its pins on the top's tracks.
set die_width       191.376
set die_height      96.66
set core_margin     1.08

# SRAM origins lie on multiples of 2.16 um in y, the common multiple of
# the 0.27 um rows and the 0.048 um M4 tracks, so their pins land on M4
# tracks with the origin on a row. The staging SRAMs start 20.52 um up the
# core (21.6 um on the die), which leaves a south band of 19.44 um and a
# north band of 26.1 um.
set macro_y_pitch   2.16
set macro_y         20.52

# Every SRAM keeps a keep-out of 1.08 um (four rows) on each side, for
# pin access on its M4 edge and the ends of the supply straps.
set macro_halo      1.08

# The wave-table SRAMs stand in two columns that face each other across a
# routing gap between the staging pairs, which leaves
#   189.216 - 4 x 33.25 (staging) - 2 x 6.08 (wave table) - 2 x 1.08
#   (keep-outs at their backs) - 5.4 (gap) = 36.5 um
# for the two channels. Each channel holds its pair's write registers and
# bank-select multiplexers (about 160 um2 of the staging unit's 318) and
# room for about five hold buffers on each of the pair's 2 x 264 SRAM
# inputs (2,640 BUFx2 of 0.073 um2, 193 um2). That is 353 um2 beside the
# 46.8 um macro edge, 7.5 um of rows at full density and 13.7 um at 55%.
# A channel of 17.28 um keeps 15.12 um of rows inside the keep-outs, above
# the 14 um that a row needs for its own tap.
set channel_width   17.28
set wave_gap        5.4

# The launch registers stay in the south band, from the west edge to this
# far past their last pin
set launch_margin   5.4

# Pins, on a vertical layer at the north and south edges
set pin_layer       M5
set pin_depth       0.192

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
set min_route_layer M2
set max_route_layer M6
set min_clock_layer M4

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set rail_pitch      0.54
set m5_strap_width  0.12
set m5_strap_pitch  5.4
set m6_strap_width  0.288
set m6_strap_pitch  5.4
set sram_strap_pitch 1.08

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Cells fill about 23% of the area left free by the SRAMs and keep-outs.
# A target density of 0.62 keeps each unit's logic together for short
# wires and leaves over a third of each cluster for the clock tree and
# hold buffers.
set tap_distance    25
set place_density   0.62
set timing_corners  {SS}

# Spare cells, in groups of one tie cell, ten gates and a scan flop. Six
# groups follow the register loop of wla_vgpr_alloc, which the bank-group
# change touches, and ten lie on a grid over the rest. The 176 gates and
# flops can build a change of the size of either ECO (Archway-WLA
# Specification, section 13).
set spare_mix {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI22x1 OAI21x1 XOR2x1 BUFx2 SDFHx1}
set spare_groups {
    {u_vgpr_alloc 6     core_clk}
    {*            {5 2} core_clk}
}
