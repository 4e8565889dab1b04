# ======================================================================
# clock.tcl
# Top-level trees of core_clk and csr_clk
# ======================================================================

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------
# Buffers, clusters and the SRAM lead are those of the partition, for
# the same reasons.
set clock_buffer      BUFx12f_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
set clock_root_buffer BUFx16f_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
set cluster_size      12
set cluster_diameter  20
set sram_clock_lead   1

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
# Both clocks enter near the middle of the north edge. core_clk reaches
# the top's registers and clock gates, the three SRAMs and the clock pins
# of the four partitions. The tree builder reads each partition's own
# insertion delay from its timing view (max_clock_tree_path) and clocks
# the partition pin that much ahead of the top's registers, so the
# partition's registers and the top's share one mean arrival, as the
# SIMD-side port budgets assume. The SRAMs are taken off before the tree
# and hung on the register tree after it, because the tree builder would
# put them on the partitions' early macro tree.
set sram_clocks [detach_macro_clocks fakeram*]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

attach_macro_clocks $sram_clocks $sram_clock_lead

# No rows need a keep-out for clock buffers at this level
set clock_keepouts {}
