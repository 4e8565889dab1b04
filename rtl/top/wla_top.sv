// ======================================================================
// wla_top.sv
// Top level of the wave launch and resource allocator
// ======================================================================
module wla_top (
    input  logic         core_clk,
    input  logic         csr_clk,
    input  logic         core_rst_n,
    input  logic         csr_rst_n,

    input  logic         disp_valid,
    output logic         disp_ready,
    input  logic [127:0] disp_data,

    input  logic         csr_req,
    input  logic         csr_we,
    input  logic [4:0]   csr_addr,
    input  logic [31:0]  csr_wdata,
    output logic         csr_ack,
    output logic [31:0]  csr_rdata,

    output logic         simd0_lnc_valid,
    output logic [159:0] simd0_lnc_data,
    output logic         simd0_vrf_valid,
    output logic         simd0_vrf_last,
    output logic [4:0]   simd0_vrf_slot,
    output logic [9:0]   simd0_vrf_addr,
    output logic [511:0] simd0_vrf_data,
    input  logic         simd0_vrf_credit,
    input  logic         simd0_ret_valid,
    input  logic [4:0]   simd0_ret_slot,

    output logic         simd1_lnc_valid,
    output logic [159:0] simd1_lnc_data,
    output logic         simd1_vrf_valid,
    output logic         simd1_vrf_last,
    output logic [4:0]   simd1_vrf_slot,
    output logic [9:0]   simd1_vrf_addr,
    output logic [511:0] simd1_vrf_data,
    input  logic         simd1_vrf_credit,
    input  logic         simd1_ret_valid,
    input  logic [4:0]   simd1_ret_slot,

    output logic         simd2_lnc_valid,
    output logic [159:0] simd2_lnc_data,
    output logic         simd2_vrf_valid,
    output logic         simd2_vrf_last,
    output logic [4:0]   simd2_vrf_slot,
    output logic [9:0]   simd2_vrf_addr,
    output logic [511:0] simd2_vrf_data,
    input  logic         simd2_vrf_credit,
    input  logic         simd2_ret_valid,
    input  logic [4:0]   simd2_ret_slot,

    output logic         simd3_lnc_valid,
    output logic [159:0] simd3_lnc_data,
    output logic         simd3_vrf_valid,
    output logic         simd3_vrf_last,
    output logic [4:0]   simd3_vrf_slot,
    output logic [9:0]   simd3_vrf_addr,
    output logic [511:0] simd3_vrf_data,
    input  logic         simd3_vrf_credit,
    input  logic         simd3_ret_valid,
    input  logic [4:0]   simd3_ret_slot,

    input  logic         scan_en,
    // Chains 16 to 18 are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [18:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [18:0]  scan_out
);

    logic              core_reset_n;
    logic              csr_reset_n;
    logic              handshake_reset_n;
    logic [3:0]        simd_reset_n_q;

    logic              disp_enable;
    logic              desc_write;
    logic [5:0]        desc_index;
    logic [255:0]      desc_data;
    logic              count_clear;
    logic [4:0]        cause_clear;
    logic [7:0]        queued;
    logic [6:0]        tags_in_use;
    logic [15:0]       drop_count;
    logic [4:0]        drop_cause;

    logic              commit;
    logic              work_valid;
    logic              work_load;
    logic [5:0]        next_waves;
    logic [6:0]        next_wave_segments;
    logic [5:0]        work_waves;
    logic [6:0]        work_segments;
    logic [6:0]        work_wave_segments;
    logic [8:0]        work_lds_size;
    logic              work_lds_none;
    logic [31:0]       work_wg_id;
    logic [47:0]       work_code_addr;
    logic [15:0]       work_disp_num;
    logic [11:0]       work_flags;
    logic [3:0]        work_dim_x_log;
    logic [3:0]        work_dim_y_log;

    logic              lds_ready;
    logic [7:0]        lds_pick_base;
    logic [7:0]        lds_base;
    logic              tag_ok;
    logic [5:0]        tag;
    logic              free_pending;
    logic              free_valid;
    logic [7:0]        free_base;
    logic [8:0]        free_size;

    logic [3:0]        wg_valid;
    logic [3:0][151:0] wg_data;
    logic [3:0]        wg_admit;
    logic [3:0][5:0]   avail_slots;
    logic [3:0][6:0]   avail_run;
    logic [3:0]        done_valid;
    logic [3:0][5:0]   done_tag;
    logic [3:0][9:0]  vrf_addr;

    // ------------------------------------------------------------------
    // Register-file address
    // ------------------------------------------------------------------

    // ID rows go to registers 8 x base + 0 to 2, so address bit 3 is always
    // 0. The partition's timing view has no arc for that constant pin, so the
    // port is tied here.
    assign simd0_vrf_addr = {vrf_addr[0][9:4], 1'b0, vrf_addr[0][2:0]};
    assign simd1_vrf_addr = {vrf_addr[1][9:4], 1'b0, vrf_addr[1][2:0]};
    assign simd2_vrf_addr = {vrf_addr[2][9:4], 1'b0, vrf_addr[2][2:0]};
    assign simd3_vrf_addr = {vrf_addr[3][9:4], 1'b0, vrf_addr[3][2:0]};

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    wla_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_reset_n)
    );

    wla_reset_sync u_csr_reset_sync (
        .clk       (csr_clk),
        .rst_n_in  (csr_rst_n),
        .rst_n_out (csr_reset_n)
    );

    // The core side of the register handshake belongs to the register port,
    // so a core reset alone cannot restart an access the port is taking
    wla_reset_sync u_handshake_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (csr_rst_n),
        .rst_n_out (handshake_reset_n)
    );

    // One stage per partition, placed above it
    always_ff @(posedge core_clk) begin
        simd_reset_n_q <= {4{core_reset_n}};
    end

    // ------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------

    wla_csr u_csr (
        .csr_clk         (csr_clk),
        .csr_rst_n       (csr_reset_n),
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .handshake_rst_n (handshake_reset_n),
        .scan_en         (scan_en),
        .csr_req         (csr_req),
        .csr_we          (csr_we),
        .csr_addr        (csr_addr),
        .csr_wdata       (csr_wdata),
        .csr_ack         (csr_ack),
        .csr_rdata       (csr_rdata),
        .disp_enable     (disp_enable),
        .desc_write      (desc_write),
        .desc_index      (desc_index),
        .desc_data       (desc_data),
        .count_clear     (count_clear),
        .cause_clear     (cause_clear),
        .queued          (queued),
        .tags_in_use     (tags_in_use),
        .drop_count      (drop_count),
        .drop_cause      (drop_cause)
    );

    // ------------------------------------------------------------------
    // Dispatch and queue
    // ------------------------------------------------------------------

    wla_dispatch u_dispatch (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .disp_valid         (disp_valid),
        .disp_ready         (disp_ready),
        .disp_data          (disp_data),
        .disp_enable        (disp_enable),
        .desc_write         (desc_write),
        .desc_index         (desc_index),
        .desc_data          (desc_data),
        .count_clear        (count_clear),
        .cause_clear        (cause_clear),
        .drop_count         (drop_count),
        .drop_cause         (drop_cause),
        .queued             (queued),
        .commit             (commit),
        .work_valid         (work_valid),
        .work_load          (work_load),
        .next_waves         (next_waves),
        .next_wave_segments (next_wave_segments),
        .work_waves         (work_waves),
        .work_segments      (work_segments),
        .work_wave_segments (work_wave_segments),
        .work_lds_size      (work_lds_size),
        .work_lds_none      (work_lds_none),
        .work_wg_id         (work_wg_id),
        .work_code_addr     (work_code_addr),
        .work_disp_num      (work_disp_num),
        .work_flags         (work_flags),
        .work_dim_x_log     (work_dim_x_log),
        .work_dim_y_log     (work_dim_y_log)
    );

    // ------------------------------------------------------------------
    // LDS, tags and extents
    // ------------------------------------------------------------------

    wla_lds_alloc u_lds_alloc (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .scan_en    (scan_en),
        .request    (work_valid & ~work_lds_none),
        .size       (work_lds_size),
        .allocate   (commit & ~work_lds_none),
        .ready      (lds_ready),
        .base       (lds_pick_base),
        .free_valid (free_valid),
        .free_base  (free_base),
        .free_size  (free_size)
    );

    // A workgroup without LDS reports base 0 and size 0
    assign lds_base = work_lds_none ? 8'd0 : lds_pick_base;

    wla_extent u_extent (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .commit       (commit),
        .commit_waves (work_waves),
        .commit_base  (lds_base),
        .commit_size  (work_lds_size),
        .tag_ok       (tag_ok),
        .tag          (tag),
        .free_pending (free_pending),
        .done_valid   (done_valid),
        .done_tag     (done_tag),
        .free_valid   (free_valid),
        .free_base    (free_base),
        .free_size    (free_size),
        .tags_in_use  (tags_in_use)
    );

    // ------------------------------------------------------------------
    // SIMD selection
    // ------------------------------------------------------------------

    wla_select u_select (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .simd_admit         (wg_admit),
        .simd_avail_slots   (avail_slots),
        .simd_avail_run     (avail_run),
        .work_valid         (work_valid),
        .work_load          (work_load),
        .next_waves         (next_waves),
        .next_wave_segments (next_wave_segments),
        .work_waves         (work_waves),
        .work_segments      (work_segments),
        .work_wave_segments (work_wave_segments),
        .work_lds_size      (work_lds_size),
        .work_lds_none      (work_lds_none),
        .work_wg_id         (work_wg_id),
        .work_code_addr     (work_code_addr),
        .work_disp_num      (work_disp_num),
        .work_flags         (work_flags),
        .work_dim_x_log     (work_dim_x_log),
        .work_dim_y_log     (work_dim_y_log),
        .lds_ready          (lds_ready),
        .lds_base           (lds_base),
        .tag_ok             (tag_ok),
        .tag                (tag),
        .free_pending       (free_pending),
        .commit             (commit),
        .wg_valid           (wg_valid),
        .wg_data            (wg_data)
    );

    // ------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------

    wla_simd u_simd0 (
        .core_clk    (core_clk),
        .core_rst_n  (simd_reset_n_q[0]),
        .lnc_valid   (simd0_lnc_valid),
        .lnc_data    (simd0_lnc_data),
        .vrf_valid   (simd0_vrf_valid),
        .vrf_last    (simd0_vrf_last),
        .vrf_slot    (simd0_vrf_slot),
        .vrf_addr    (vrf_addr[0]),
        .vrf_data    (simd0_vrf_data),
        .vrf_credit  (simd0_vrf_credit),
        .ret_valid   (simd0_ret_valid),
        .ret_slot    (simd0_ret_slot),
        .wg_valid    (wg_valid[0]),
        .wg_data     (wg_data[0]),
        .wg_admit    (wg_admit[0]),
        .avail_slots (avail_slots[0]),
        .avail_run   (avail_run[0]),
        .done_valid  (done_valid[0]),
        .done_tag    (done_tag[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    wla_simd u_simd1 (
        .core_clk    (core_clk),
        .core_rst_n  (simd_reset_n_q[1]),
        .lnc_valid   (simd1_lnc_valid),
        .lnc_data    (simd1_lnc_data),
        .vrf_valid   (simd1_vrf_valid),
        .vrf_last    (simd1_vrf_last),
        .vrf_slot    (simd1_vrf_slot),
        .vrf_addr    (vrf_addr[1]),
        .vrf_data    (simd1_vrf_data),
        .vrf_credit  (simd1_vrf_credit),
        .ret_valid   (simd1_ret_valid),
        .ret_slot    (simd1_ret_slot),
        .wg_valid    (wg_valid[1]),
        .wg_data     (wg_data[1]),
        .wg_admit    (wg_admit[1]),
        .avail_slots (avail_slots[1]),
        .avail_run   (avail_run[1]),
        .done_valid  (done_valid[1]),
        .done_tag    (done_tag[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    wla_simd u_simd2 (
        .core_clk    (core_clk),
        .core_rst_n  (simd_reset_n_q[2]),
        .lnc_valid   (simd2_lnc_valid),
        .lnc_data    (simd2_lnc_data),
        .vrf_valid   (simd2_vrf_valid),
        .vrf_last    (simd2_vrf_last),
        .vrf_slot    (simd2_vrf_slot),
        .vrf_addr    (vrf_addr[2]),
        .vrf_data    (simd2_vrf_data),
        .vrf_credit  (simd2_vrf_credit),
        .ret_valid   (simd2_ret_valid),
        .ret_slot    (simd2_ret_slot),
        .wg_valid    (wg_valid[2]),
        .wg_data     (wg_data[2]),
        .wg_admit    (wg_admit[2]),
        .avail_slots (avail_slots[2]),
        .avail_run   (avail_run[2]),
        .done_valid  (done_valid[2]),
        .done_tag    (done_tag[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    wla_simd u_simd3 (
        .core_clk    (core_clk),
        .core_rst_n  (simd_reset_n_q[3]),
        .lnc_valid   (simd3_lnc_valid),
        .lnc_data    (simd3_lnc_data),
        .vrf_valid   (simd3_vrf_valid),
        .vrf_last    (simd3_vrf_last),
        .vrf_slot    (simd3_vrf_slot),
        .vrf_addr    (vrf_addr[3]),
        .vrf_data    (simd3_vrf_data),
        .vrf_credit  (simd3_vrf_credit),
        .ret_valid   (simd3_ret_valid),
        .ret_slot    (simd3_ret_slot),
        .wg_valid    (wg_valid[3]),
        .wg_data     (wg_data[3]),
        .wg_admit    (wg_admit[3]),
        .avail_slots (avail_slots[3]),
        .avail_run   (avail_run[3]),
        .done_valid  (done_valid[3]),
        .done_tag    (done_tag[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    assign scan_out[18:16] = 3'b000;

endmodule
