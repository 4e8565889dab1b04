// ======================================================================
// wla_simd.sv
// Wave launch partition of one SIMD
// ======================================================================
module wla_simd #(
    parameter int ID_LANES = 16
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    // Workgroup assignment and published resources
    input  logic         wg_valid,
    input  logic [151:0] wg_data,
    output logic         wg_admit,
    output logic [5:0]   avail_slots,
    output logic [6:0]   avail_run,
    output logic         done_valid,
    output logic [5:0]   done_tag,

    // Launch port
    output logic         lnc_valid,
    output logic [159:0] lnc_data,

    // Register-file write port
    output logic         vrf_valid,
    output logic         vrf_last,
    output logic [4:0]   vrf_slot,
    output logic [9:0]   vrf_addr,
    output logic [511:0] vrf_data,
    input  logic         vrf_credit,

    // Wave retire
    input  logic         ret_valid,
    input  logic [4:0]   ret_slot,

    // Scan
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    localparam int STEPS     = 96 / ID_LANES;
    localparam int STEP_BITS = (STEPS > 8) ? 4 : 3;

    // ------------------------------------------------------------------
    // Reset and scan
    // ------------------------------------------------------------------
    // core_rst_n comes from a register stage in the top, so one more
    // register stage is enough and every reset below is synchronous.
    logic       rst_n_q;
    logic [3:0] scan_in_unused;

    always_ff @(posedge core_clk) begin
        rst_n_q <= core_rst_n;
    end

    // Chains are stitched by the flow
    assign scan_in_unused = scan_in;
    assign scan_out       = '0;

    // ------------------------------------------------------------------
    // Admission queue
    // ------------------------------------------------------------------
    logic         alloc;
    logic         head_ready;
    logic [151:0] head_data;
    logic [4:0]   head_wave;
    logic [6:0]   head_size_log;
    logic [4:0]   head_size_offset;
    logic         admit_add;
    logic [5:0]   admit_waves;
    logic [6:0]   admit_segs;
    logic         queue_full;

    wla_wg_queue u_wg_queue (
        .clk              (core_clk),
        .rst_n            (rst_n_q),
        .scan_en          (scan_en),
        .wg_valid         (wg_valid),
        .wg_data          (wg_data),
        .alloc            (alloc),
        .head_ready       (head_ready),
        .head_data        (head_data),
        .head_wave        (head_wave),
        .head_size_log    (head_size_log),
        .head_size_offset (head_size_offset),
        .admit_add        (admit_add),
        .admit_waves      (admit_waves),
        .admit_segs       (admit_segs),
        .queue_full       (queue_full)
    );

    // ------------------------------------------------------------------
    // Register and slot allocation
    // ------------------------------------------------------------------
    logic        pend_room;
    logic [5:0]  alloc_base;
    logic [4:0]  alloc_slot;
    logic [31:0] slot_used;
    logic        release_valid;
    logic [4:0]  release_slot;
    logic [5:0]  release_base;
    logic [6:0]  release_segs;

    wla_vgpr_alloc u_vgpr_alloc (
        .clk              (core_clk),
        .rst_n            (rst_n_q),
        .search_req       (head_ready & pend_room),
        .head_segs        (head_data[12:6]),
        .head_size_log    (head_size_log),
        .head_size_offset (head_size_offset),
        .admit_add        (admit_add),
        .admit_waves      (admit_waves),
        .admit_segs       (admit_segs),
        .queue_full       (queue_full),
        .release_valid    (release_valid),
        .release_slot     (release_slot),
        .release_base     (release_base),
        .release_segs     (release_segs),
        .alloc            (alloc),
        .alloc_base       (alloc_base),
        .alloc_slot       (alloc_slot),
        .slot_used        (slot_used),
        .wg_admit         (wg_admit),
        .avail_slots      (avail_slots),
        .avail_run        (avail_run)
    );

    // ------------------------------------------------------------------
    // Launch port
    // ------------------------------------------------------------------
    logic [3:0] lnc_dim_x_log;
    logic [3:0] lnc_dim_y_log;

    wla_launch u_launch (
        .clk           (core_clk),
        .rst_n         (rst_n_q),
        .scan_en       (scan_en),
        .alloc         (alloc),
        .head_data     (head_data),
        .head_wave     (head_wave),
        .alloc_slot    (alloc_slot),
        .alloc_base    (alloc_base),
        .lnc_valid     (lnc_valid),
        .lnc_data      (lnc_data),
        .lnc_dim_x_log (lnc_dim_x_log),
        .lnc_dim_y_log (lnc_dim_y_log)
    );

    // ------------------------------------------------------------------
    // Wave table and retire
    // ------------------------------------------------------------------
    logic        table_read;
    logic [4:0]  table_read_slot;
    logic [31:0] table_wg_id;
    logic [4:0]  table_wave;
    logic [5:0]  table_waves;
    logic [5:0]  table_base;
    logic [3:0]  table_dim_x_log;
    logic [3:0]  table_dim_y_log;

    wla_wave_table u_wave_table (
        .clk           (core_clk),
        .rst_n         (rst_n_q),
        .lnc_valid     (lnc_valid),
        .lnc_data      (lnc_data),
        .lnc_dim_x_log (lnc_dim_x_log),
        .lnc_dim_y_log (lnc_dim_y_log),
        .gen_read      (table_read),
        .gen_read_slot (table_read_slot),
        .gen_wg_id     (table_wg_id),
        .gen_wave      (table_wave),
        .gen_waves     (table_waves),
        .gen_base      (table_base),
        .gen_dim_x_log (table_dim_x_log),
        .gen_dim_y_log (table_dim_y_log),
        .ret_valid     (ret_valid),
        .ret_slot      (ret_slot),
        .slot_used     (slot_used),
        .done_valid    (done_valid),
        .done_tag      (done_tag),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .release_base  (release_base),
        .release_segs  (release_segs)
    );

    // ------------------------------------------------------------------
    // ID generator
    // ------------------------------------------------------------------
    logic                   stage_room;
    logic                   lane_valid;
    logic [ID_LANES*32-1:0] lane_data;
    logic [STEP_BITS-1:0]   lane_step;
    logic [4:0]             lane_slot;
    logic [5:0]             lane_base;

    wla_id_gen #(
        .ID_LANES (ID_LANES)
    ) u_id_gen (
        .clk             (core_clk),
        .rst_n           (rst_n_q),
        .wave_push       (lnc_valid),
        .wave_push_slot  (lnc_data[4:0]),
        .pend_room       (pend_room),
        .table_read      (table_read),
        .table_read_slot (table_read_slot),
        .table_wg_id     (table_wg_id),
        .table_wave      (table_wave),
        .table_waves     (table_waves),
        .table_base      (table_base),
        .table_dim_x_log (table_dim_x_log),
        .table_dim_y_log (table_dim_y_log),
        .stage_room      (stage_room),
        .lane_valid      (lane_valid),
        .lane_data       (lane_data),
        .lane_step       (lane_step),
        .lane_slot       (lane_slot),
        .lane_base       (lane_base)
    );

    // ------------------------------------------------------------------
    // Staging banks and register-file drain
    // ------------------------------------------------------------------
    logic         drain_read;
    logic         drain_ready;
    logic [4:0]   drain_slot;
    logic [5:0]   drain_base;
    logic [2:0]   drain_row;
    logic [511:0] drain_data;

    wla_staging #(
        .ID_LANES (ID_LANES)
    ) u_staging (
        .clk         (core_clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .lane_valid  (lane_valid),
        .lane_data   (lane_data),
        .lane_step   (lane_step),
        .lane_slot   (lane_slot),
        .lane_base   (lane_base),
        .stage_room  (stage_room),
        .drain_read  (drain_read),
        .drain_ready (drain_ready),
        .drain_slot  (drain_slot),
        .drain_base  (drain_base),
        .drain_row   (drain_row),
        .drain_data  (drain_data)
    );

    wla_vrf_drain u_vrf_drain (
        .clk         (core_clk),
        .rst_n       (rst_n_q),
        .scan_en     (scan_en),
        .drain_ready (drain_ready),
        .drain_slot  (drain_slot),
        .drain_base  (drain_base),
        .drain_row   (drain_row),
        .drain_data  (drain_data),
        .drain_read  (drain_read),
        .vrf_credit  (vrf_credit),
        .vrf_valid   (vrf_valid),
        .vrf_last    (vrf_last),
        .vrf_slot    (vrf_slot),
        .vrf_addr    (vrf_addr),
        .vrf_data    (vrf_data)
    );

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------
    always @(posedge core_clk) begin
        if (rst_n_q) begin
            assert (ID_LANES == 8 || ID_LANES == 16);
        end
    end

endmodule
