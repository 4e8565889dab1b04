// ======================================================================
// wla_lds_alloc.sv
// First-fit LDS allocation over 256 granules
// ======================================================================
module wla_lds_alloc (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       request,
    input  logic [8:0] size,
    input  logic       allocate,
    output logic       ready,
    output logic [7:0] base,

    input  logic       free_valid,
    input  logic [7:0] free_base,
    input  logic [8:0] free_size
);

    logic [255:0] free_map_q;
    logic [255:0] run_free [9];
    logic [255:0] window_free [10];
    logic [255:0] legal;
    logic [255:0] legal_q;
    logic         legal_clk;
    logic         search_start;
    logic         legal_valid_q;
    logic         pick_found;
    logic [7:0]   pick_base;
    logic         pick_valid_q;
    logic         found_q;
    logic [7:0]   base_q;
    logic [8:0]   limit_q;
    logic [8:0]   free_limit;
    logic [255:0] alloc_mask;
    logic [255:0] free_mask;

    // ------------------------------------------------------------------
    // Cycle 1: legal start positions
    // ------------------------------------------------------------------

    // run_free[m][i] is set when granules i to i + 2^m - 1 are all free
    assign run_free[0] = free_map_q;

    for (genvar m = 0; m < 8; m++) begin : g_run
        assign run_free[m + 1] = run_free[m] & {{(1 << m){1'b0}}, run_free[m][255:(1 << m)]};
    end

    // window_free[m][i] is set when the first (size mod 2^m) granules from i
    // are free. Each step adds the chunk 2^m in front of the window, so every
    // shift is a constant and the path grows by one gate per size bit. A
    // window that ends exactly at granule 255 reads the empty window at 256.
    assign window_free[0] = {256{1'b1}};

    for (genvar m = 0; m < 8; m++) begin : g_window
        logic [255:0] after_chunk;

        if (m == 0) begin : g_first
            assign after_chunk = {1'b1, window_free[0][255:1]};
        end else begin : g_rest
            assign after_chunk = {{((1 << m) - 1){1'b0}}, (size[m-1:0] == '0), window_free[m][255:(1 << m)]};
        end

        assign window_free[m + 1] = size[m] ? (run_free[m] & after_chunk) : window_free[m];
    end

    // Only a size of exactly 256 sets bit 8, and it fits only at granule 0
    assign window_free[9] = size[8] ? {255'd0, run_free[8][0] & (size[7:0] == 8'd0)} : window_free[8];
    assign legal          = window_free[9];

    assign search_start = request & ~legal_valid_q & ~pick_valid_q;

    wla_clock_gate u_legal_gate (
        .clk       (clk),
        .enable    (search_start),
        .scan_en   (scan_en),
        .gated_clk (legal_clk)
    );

    always_ff @(posedge legal_clk) begin
        legal_q <= legal;
    end

    // ------------------------------------------------------------------
    // Cycle 2: first fit
    // ------------------------------------------------------------------

    wla_find_first #(
        .WIDTH (256)
    ) u_first_fit (
        .vector (legal_q),
        .found  (pick_found),
        .index  (pick_base)
    );

    // The end of the range is added here, where the cycle has room
    always_ff @(posedge clk) begin
        if (legal_valid_q) begin
            found_q <= pick_found;
            base_q  <= pick_base;
            limit_q <= {1'b0, pick_base} + size;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            legal_valid_q <= 1'b0;
            pick_valid_q  <= 1'b0;
        end else begin
            legal_valid_q <= search_start;
            pick_valid_q  <= legal_valid_q;
        end
    end

    assign ready = pick_valid_q & found_q;
    assign base  = base_q;

    // ------------------------------------------------------------------
    // Cycle 3: bitmap update
    // ------------------------------------------------------------------

    // An allocation and a free never share granules, so both apply at once
    assign free_limit = {1'b0, free_base} + free_size;

    wla_range_mask u_alloc_mask (
        .base  (base_q),
        .limit (limit_q),
        .mask  (alloc_mask)
    );

    wla_range_mask u_free_mask (
        .base  (free_base),
        .limit (free_limit),
        .mask  (free_mask)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_map_q <= {256{1'b1}};
        end else begin
            free_map_q <= (free_map_q & ~(allocate ? alloc_mask : 256'd0)) | (free_valid ? free_mask : 256'd0);
        end
    end

endmodule
