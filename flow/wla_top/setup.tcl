# ======================================================================
# setup.tcl
# Top-level settings by flow stage
# ======================================================================

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set design_name   wla_top
set sdc_file      constraints/wla_top.func.sdc
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram7_64x28}
set scan_chains   {core_clk {16 17} csr_clk {18}}

# The partition's abstract, timing models and layout, written from its
# routed database
set partition_views build/wla_simd/views
set block_lefs    [list $partition_views/wla_simd.lef]
set block_gds     [list build/wla_simd/6_final.gds]
set block_libs    [list [list SS $partition_views/wla_simd_slow.lib] \
                        [list TT $partition_views/wla_simd_typical.lib] \
                        [list FF $partition_views/wla_simd_fast.lib]]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The strip follows from the partition (191.376 x 96.66 um, its own
# margins included):
#
#   width  = 2 x 0.864 (margins) + 4 x 191.376 + 3 x 4.32 (channels)
#          = 780.192 um
#   height = 1.08 (margin) + 5.4 (buffer band) + 96.66 + 55.08 (north
#            band) + 1.08 (margin) = 159.3 um
#
# The x margin and the partition pitch (195.696) are multiples of 0.432
# um, so every partition's pins fall on the top's M5 tracks. The
# channels carry only supply straps and hold no rows, since a row there
# would be too short for a tap.
set die_width         780.192
set die_height        159.3
set core_margin_x     0.864
set core_margin_y     1.08
set partition_width   191.376
set partition_height  96.66
set partition_channel 4.32
set buffer_band       5.4

# SRAM origins lie on multiples of 2.16 um in y, as in the partition, so
# their pins land on M4 tracks with the origin on a row.
set macro_y_pitch     2.16
set macro_halo        1.08

# Each partition's assignment registers stay in a band of this height
# right above it. 153 scan flops take 56 um2, a quarter of the band.
set assignment_band   5.4

# Dispatch and register-port logic sits between the descriptor and queue
# SRAMs, below the pins at the middle of the north edge.
set sram_gap          60.48

# Pins, on a vertical layer at the north and south edges
set pin_layer         M5
set pin_depth         0.192

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
set min_route_layer   M2
set max_route_layer   M7
set min_clock_layer   M4

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
set rail_pitch        0.54
set m5_strap_width    0.12
# Rows that end at an SRAM's keep-out lay up to 4.6 um from the last M5
# strap, along rails only 18 nm wide, and the clock buffers there read
# 8.6 mV of drop in run top-route-3. At 2.7 um no cell is more than
# 1.35 um from a strap, and the straps take 5% of M5, which the top uses
# for 2% of its routing.
set m5_strap_pitch    2.7
set m6_strap_width    0.288
set m6_strap_pitch    5.4
set m7_strap_width    0.544
# Each partition draws its 41.7 mW through the V6 vias where these M7
# straps cross its M6 supply pins. At a 10.8 um pitch the drop to the
# partitions read 1.74% at the floorplan, and 0.90% at 5.4 um.
set m7_strap_pitch    5.4
set sram_strap_pitch  1.08

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Cells fill about 8% of the free area outside the partitions and SRAMs.
# A target density of 0.45 keeps each unit together around the SRAMs and
# still spreads the logic enough for the hold buffers to come.
set tap_distance      25
set place_density     0.45
set timing_corners    {SS}

# Spare cells, in the partition's groups. Four follow wla_select and four
# the register port, where the launch-disable change lands, two of them
# clocked by csr_clk, and eight lie on a grid over the rest of the band.
set spare_mix {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI22x1 OAI21x1 XOR2x1 BUFx2 SDFHx1}
set spare_groups {
    {u_select 4     core_clk}
    {u_csr    2     csr_clk}
    {u_csr    2     core_clk}
    {*        {4 2} core_clk}
}

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------
# Hold is repaired one mode at a time with scan_en held, and slew and
# capacitance with scan_en free (see repair_hold and repair_electrical)
set repair_by_mode    1

# Hold is repaired to the targets of backend.tcl, as in the partition.
# The top repaired to 25 ps until release 1.0, because in run top-route-3
# a path repaired to 15 ps on global-route wires kept 5.3 ps once
# extracted; the two finishing rounds now mend such paths on extracted
# wires.

# Hold buffers go in only where setup keeps this margin (ps) at SS. In run
# clean-2 the last repair round put two or three on each retire input, on
# which sign-off read setup 23 ps below the flow's figure, and setup then
# failed by 6.8 ps on one of them.
set hold_setup_margin 30

# Registers that capture from the partitions' outputs get 22 ps of hold
# uncertainty in the flow, the SDC's 10 ps and 12 ps more, which covers
# the 10.6 ps by which the partition's fast timing model read hold more
# optimistically than its netlist in run clean-3 (see
# block_output_capture_uncertainty). Setup on those paths kept 203 ps.
set block_output_hold_uncertainty 22

# Paths into the partitions' inputs get 15 ps of hold uncertainty in the
# flow, the SDC's 10 ps and 5 ps more. With the input drivers left out of
# the partition's views, the fast view still read hold 2.0 ps more
# optimistically than flat timing on wg_data[87] in run clean-7, and the
# second finishing round leaves the top's hold up to 2.5 ps under its
# 5 ps target (+2.5 ps at sign-off in clean-7).
set block_input_hold_uncertainty 15

# Hold into the partitions' inputs that the finishing rounds' repair
# leaves under its margin is mended with these buffers, while setup at
# the pin keeps this margin (ps) under the wider setup uncertainty below
# (see mend_block_input_hold)
set block_input_hold_master       BUFx2_ASAP7_75t_R
set block_input_hold_setup_margin 10

# Paths into the partitions' inputs get 100 ps of setup uncertainty in
# the flow, the SDC's 35 ps and 65 ps more (see
# block_input_capture_uncertainty). The partition's slow view takes each
# input's setup as one figure, with no slew at the pin and without the
# derates inside the partition. In run clean-10 flat timing read setup
# 47.6 to 48.3 ps below the top's sign-off on the four ret_slot[1]
# inputs, whose pins carry 13.5 fF of the partition's wire and were
# driven by BUFx2 hold buffers at 110 ps of slew, and flat setup failed
# by 19.7 ps on u_simd2's; the flow's own extraction read u_simd3's 3.1 ps
# better than sign-off, 51.2 ps above flat timing. The 65 ps cover that
# and 14 ps more, for the last clock balance, which moved the top's
# registers 30 ps later against the partitions' in that run's first
# finishing round, after the route stage's repairs.
set block_input_setup_uncertainty 100

# The partitions' registers and the top's are clocked at one mean latency,
# as the port budgets of both levels assume. The top's tree is balanced
# against the partitions' pins plus the partition's mean register latency,
# which its views stage writes, first on estimated wires after the tree
# and again on extracted wires before the last repair round. In run
# top-route-4, balanced once on estimated wires with the latest
# register's latency and the top's leaf buffers, the partitions'
# registers ran 75 to 85 ps after the top's at SS once extracted, and the
# top's tree came out 31 ps shorter than estimated.
set block_clock_port      core_clk
set block_clock_corner    SS
set block_clock_latency   $partition_views/wla_simd_slow_latency.txt
set block_clock_tolerance 8

# The last balance, on extracted wires, weighs the gap at FF as well and
# leaves the smaller of the two largest (see rebalance_block_clocks)
set block_clock_hold_corner  FF
set block_clock_hold_latency $partition_views/wla_simd_fast_latency.txt

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------
# The repair round on extracted wires stopped at this level in run
# top-route-1, when the detailed router found no access point on
# u_dispatch/work_code_addr[25]_reg/SI, a pin next to the changed cells
# whose net it had not been asked to route (DRT-1231). The nets of every
# instance within this reach (um) of a changed cell are now routed again
# too.
set route_repair      1
set unroute_reach     0.6

# The repair after global routing works to a wider slew and capacitance
# margin (percent of the limit). In run top-route-1, 29 data pins that it
# had left under the 320 ps slew limit with a margin of 10% read up to 26%
# over it once extracted.
set slew_margin       30
