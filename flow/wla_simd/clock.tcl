# ======================================================================
# clock.tcl
# Partition clock tree from core_clk
# ======================================================================

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------
# One buffer type of the first Vt serves the whole tree. The tree stops
# branching once a branch holds 15 leaf clusters or fewer and drives them
# as one star. Clusters of at most 12 flops within 20 um give about 160
# leaves, so the stars stay within a quarter of the block. Clusters of 24
# within 30 um left stars 70 um wide, and 82 ps between the earliest and
# latest register leaves at FF against 43 ps now.
set clock_buffer      BUFx12f_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
set clock_root_buffer BUFx16f_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
set cluster_size      12
set cluster_diameter  20

# The SRAMs are clocked one tree stage ahead of the registers around
# them. Their inputs have 50 ps of hold and over 390 ps of setup slack at
# SS, and their outputs over 180 ps of hold. Clocked at register depth,
# the SRAM inputs took most of 2,268 hold buffers, and with the lead the
# whole block takes 825.
set sram_clock_lead   1

# Port registers are brought within this much (ps) of the mean arrival of
# all registers, about half a clock buffer's delay at SS
set port_register_tolerance 10

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------
# The clock enters at the middle of the north edge. The five clock gates
# (launch, staging write, drain data and the two workgroup entries) get
# their own subtrees below the root, and the eight SRAMs are hung on the
# register tree once it is built.
set sram_clocks [detach_macro_clocks fakeram*]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

attach_macro_clocks $sram_clocks $sram_clock_lead

# ----------------------------------------------------------------------
# Keep-out for clock buffers
# ----------------------------------------------------------------------
# The six rows between the upper and lower wave-table SRAMs take supply
# only from the straps in the gap between the two columns. The tree
# builder put its root there, and the root buffers drew that row 1.87%
# below VSS, against 1.5%. The strip is blocked while the tree is
# legalized, so its buffers move out.
set wave_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
        lappend wave_boxes [$inst getBBox]
    }
}
set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set strip_x0 [expr {[tcl::mathfunc::min {*}[lmap box $wave_boxes {$box xMin}]] - $halo}]
set strip_x1 [expr {[tcl::mathfunc::max {*}[lmap box $wave_boxes {$box xMax}]] + $halo}]
set middle_y [expr {([tcl::mathfunc::min {*}[lmap box $wave_boxes {$box yMin}]]
                     + [tcl::mathfunc::max {*}[lmap box $wave_boxes {$box yMax}]]) / 2}]
set strip_y0 [tcl::mathfunc::max {*}[lmap box $wave_boxes {
    expr {[$box yMax] < $middle_y ? [$box yMax] : 0}}]]
set strip_y1 [tcl::mathfunc::min {*}[lmap box $wave_boxes {
    expr {[$box yMin] > $middle_y ? [$box yMin] : 1e9}}]]
set clock_keepouts [list [list $strip_x0 $strip_y0 $strip_x1 $strip_y1]]
