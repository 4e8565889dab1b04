# ======================================================================
# eco.tcl
# Top-level settings of both late changes
# ======================================================================

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------
# The ECO top places the partition of the ECO revision. Its pins and
# outline are those of the base abstract, so the four instances keep
# their master and places.
set partition_views build/wla_simd_eco/views
set block_lefs      [list $partition_views/wla_simd.lef]
set block_gds       [list build/wla_simd_eco/6_final.gds]
set block_libs      [list [list SS $partition_views/wla_simd_slow.lib] \
                          [list TT $partition_views/wla_simd_typical.lib] \
                          [list FF $partition_views/wla_simd_fast.lib]]

# ----------------------------------------------------------------------
# Changed and new registers
# ----------------------------------------------------------------------
# Flat names of the final netlist. Synthesis names desc_cause_q[5] after
# descriptor bit 116 (desc_data[116]_reg), which the base revision gave
# to bit 20 of DESC_DATA3; that bit becomes the new word register.
set eco_registers {
    u_csr/desc_data[116]_reg
    u_csr/g_desc_word[3].word_q[20]_reg
    u_csr/fence_q[*]_reg
    u_csr/g_fence_sync[*].u_fence_sync/*_reg
    u_csr/csr_rdata[*]_reg
    u_csr/cross_read_data_q[*]_reg
    u_dispatch/work_drop_q_reg
    u_dispatch/work_cause_q[5]_reg
    u_dispatch/drop_cause[5]_reg
    u_select/eligible_q[*]_reg
}

# Each new flop takes the clock leaf and scan enable of its neighbour and
# follows it in the chain. Both stages of each fence synchronizer follow
# the last stage of the DISP_EN synchronizer, first stage ahead of second.
set eco_neighbours {
    u_csr/fence_q*                      u_csr/enable_q_reg
    u_csr/g_fence_sync*                 u_csr/u_enable_sync/sync_out_reg
    u_csr/g_desc_word[3].word_q[20]_reg u_csr/desc_data[117]_reg
    u_dispatch/work_cause_q[5]_reg      u_dispatch/work_cause_q[4]_reg
    u_dispatch/drop_cause[5]_reg        u_dispatch/drop_cause[4]_reg
}

# Descriptor bit 116 is written with DESC_DATA2 in the ECO revision, so
# its register moves from the word 3 clock gate to the leaf of bit 115.
# The patch generator compares only data inputs and cannot see this.
set eco_clock_moves {
    u_csr/desc_data[116]_reg u_csr/desc_data[115]_reg
}

# Scan stitching replaced the tied scan outputs of the RTL
set eco_scan_ports {scan_out[*]}

# ----------------------------------------------------------------------
# Placement and timing
# ----------------------------------------------------------------------
# A new gate is built from a spare gate of the same function within this
# many um of its planned site. Four spare groups lie along wla_select and
# four along wla_csr, where both changes land.
set eco_spare_reach 40

set eco_clock       core_clk
set eco_hold_buffer BUFx2_ASAP7_75t_R

# Changed nets whose slew comes within the level's slew margin of the
# limit (ps) on placement estimates get a drive buffer (see
# eco_drive_buffers)
set eco_drive_buffer BUFx4f_ASAP7_75t_R
set eco_slew_limit   320
