// ======================================================================
// wla_select.sv
// SIMD selection, commit and assignment registers
// ======================================================================
module wla_select (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0]       simd_admit,
    input  logic [3:0][5:0]  simd_avail_slots,
    input  logic [3:0][6:0]  simd_avail_run,

    input  logic             work_valid,
    input  logic             work_load,
    input  logic [5:0]       next_waves,
    input  logic [6:0]       next_wave_segments,
    input  logic [5:0]       work_waves,
    input  logic [6:0]       work_segments,
    input  logic [6:0]       work_wave_segments,
    input  logic [8:0]       work_lds_size,
    input  logic             work_lds_none,
    input  logic [31:0]      work_wg_id,
    input  logic [47:0]      work_code_addr,
    input  logic [15:0]      work_disp_num,
    input  logic [11:0]      work_flags,
    input  logic [3:0]       work_dim_x_log,
    input  logic [3:0]       work_dim_y_log,

    input  logic             lds_ready,
    input  logic [7:0]       lds_base,
    input  logic             tag_ok,
    input  logic [5:0]       tag,
    input  logic             free_pending,

    output logic             commit,
    output logic [3:0]       wg_valid,
    output logic [3:0][151:0] wg_data
);

    logic [3:0]        admit_q;
    logic [3:0][5:0]   avail_slots_q;
    logic [3:0][6:0]   avail_run_q;
    logic [3:0]        outstanding_q;
    logic [3:0]        outstanding_next;
    logic [3:0]        fits_work;
    logic [3:0]        fits_next;
    logic [3:0]        eligible_q;
    logic [1:0]        start_q;
    logic [3:0]        rotated;
    logic [1:0]        offset;
    logic [1:0]        chosen;
    logic [3:0]        choice;
    logic              resources_ready;
    logic [151:0]      assignment;
    logic [3:0]        wg_valid_q;

    // ------------------------------------------------------------------
    // Published resources
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            admit_q <= 4'd0;
        end else begin
            admit_q <= simd_admit;
        end
    end

    always_ff @(posedge clk) begin
        avail_slots_q <= simd_avail_slots;
        avail_run_q   <= simd_avail_run;
    end

    // ------------------------------------------------------------------
    // Eligibility
    // ------------------------------------------------------------------

    // The register always holds the eligibility for the workgroup that is
    // in the allocation stage in the next cycle, the entering one if any,
    // and is clear when no workgroup waits.
    always_comb begin
        for (int simd = 0; simd < 4; simd++) begin
            fits_work[simd] = avail_slots_q[simd] >= work_waves && avail_run_q[simd] >= work_wave_segments;
            fits_next[simd] = avail_slots_q[simd] >= next_waves && avail_run_q[simd] >= next_wave_segments;
        end
    end

    assign outstanding_next = (outstanding_q & ~admit_q) | (commit ? choice : 4'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding_q <= 4'd0;
            eligible_q    <= 4'd0;
        end else begin
            outstanding_q <= outstanding_next;
            eligible_q    <= ~outstanding_next & (work_load ? fits_next : fits_work & {4{work_valid & ~commit}});
        end
    end

    // ------------------------------------------------------------------
    // Rotating priority
    // ------------------------------------------------------------------

    // Bit j of rotated is SIMD start + j
    always_comb begin
        for (int position = 0; position < 4; position++) begin
            rotated[position] = eligible_q[2'(start_q + 2'(position))];
        end
    end

    always_comb begin
        offset = 2'd0;
        for (int position = 3; position >= 0; position--) begin
            if (rotated[position]) begin
                offset = 2'(position);
            end
        end
    end

    assign chosen = start_q + offset;
    assign choice = 4'd1 << chosen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 2'd0;
        end else if (commit) begin
            start_q <= chosen + 2'd1;
        end
    end

    // ------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------

    // A workgroup without LDS also writes the extent port, so it waits while
    // a free needs that port. A workgroup with LDS commits only in the
    // update cycle of its search and writes first.
    assign resources_ready = work_lds_none ? ~free_pending : lds_ready;
    assign commit          = work_valid & tag_ok & (|eligible_q) & resources_ready;

    // ------------------------------------------------------------------
    // Assignment registers
    // ------------------------------------------------------------------

    assign assignment = {work_dim_y_log, work_dim_x_log, work_flags, work_disp_num, work_code_addr,
                         work_wg_id, tag, work_lds_size, lds_base, work_segments, work_waves};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wg_valid_q <= 4'd0;
        end else begin
            wg_valid_q <= commit ? choice : 4'd0;
        end
    end

    for (genvar simd = 0; simd < 4; simd++) begin : g_assignment
        logic         assignment_clk;
        logic [151:0] data_q;

        wla_clock_gate u_assignment_gate (
            .clk       (clk),
            .enable    (commit & choice[simd]),
            .scan_en   (scan_en),
            .gated_clk (assignment_clk)
        );

        always_ff @(posedge assignment_clk) begin
            data_q <= assignment;
        end

        assign wg_data[simd] = data_q;
    end

    assign wg_valid = wg_valid_q;

endmodule
