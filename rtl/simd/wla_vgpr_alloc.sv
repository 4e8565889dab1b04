// ======================================================================
// wla_vgpr_alloc.sv
// Register segment and wave slot allocator
// ======================================================================
module wla_vgpr_alloc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        search_req,
    input  logic [6:0]  head_segs,
    input  logic [6:0]  head_size_log,
    input  logic [4:0]  head_size_offset,
    input  logic        admit_add,
    input  logic [5:0]  admit_waves,
    input  logic [6:0]  admit_segs,
    input  logic        queue_full,
    input  logic        release_valid,
    input  logic [4:0]  release_slot,
    input  logic [5:0]  release_base,
    input  logic [6:0]  release_segs,
    output logic        alloc,
    output logic [5:0]  alloc_base,
    output logic [4:0]  alloc_slot,
    output logic [31:0] slot_used,
    output logic        wg_admit,
    output logic [5:0]  avail_slots,
    output logic [6:0]  avail_run
);

    // ------------------------------------------------------------------
    // Run arithmetic
    // ------------------------------------------------------------------

    // Count of a thermometer code, level[k] set for every k up to the count
    function automatic logic [4:0] thermometer_count(input logic [32:1] level);
        logic [4:0] count;
        count = '0;
        for (int b = 0; b < 5; b++) begin
            for (int k = 1 << b; k <= 16; k += 2 << b) begin
                count[b] = count[b] | (level[k] & ~level[k + (1 << b)]);
            end
        end
        return count;
    endfunction

    // Runs of one chunk as {prefix, suffix, longest}
    function automatic logic [14:0] chunk_runs(input logic [15:0] free);
        logic [31:0] window [5];
        logic [31:0] covered;
        logic [32:1] prefix_level;
        logic [32:1] suffix_level;
        logic [32:1] longest_level;
        int          size_log;

        // window[m][i] is set when bits i to i + 2^m - 1 are all free
        window[0] = {16'd0, free};
        for (int m = 1; m < 5; m++) begin
            window[m] = window[m-1] & (window[m-1] >> (1 << (m - 1)));
        end

        prefix_level  = '0;
        suffix_level  = '0;
        longest_level = '0;
        for (int k = 1; k <= 16; k++) begin
            size_log         = (k >= 16) ? 4 : (k >= 8) ? 3 : (k >= 4) ? 2 : (k >= 2) ? 1 : 0;
            covered          = window[size_log] & (window[size_log] >> (k - (1 << size_log)));
            prefix_level[k]  = covered[0];
            suffix_level[k]  = covered[16 - k];
            longest_level[k] = |covered;
        end

        return {thermometer_count(prefix_level), thermometer_count(suffix_level), thermometer_count(longest_level)};
    endfunction

    function automatic logic [6:0] longest_of(input logic [6:0] first, input logic [6:0] second, input logic [6:0] third);
        logic [6:0] wider;
        wider = (first > second) ? first : second;
        return (third > wider) ? third : wider;
    endfunction

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------
    logic [63:0] segment_used_q;
    logic [31:0] slot_used_q;
    logic [5:0]  net_slots_q;
    logic [6:0]  owed_segs_q;
    logic        admitted_q;

    // ------------------------------------------------------------------
    // Search, cycle 1: legal start positions
    // ------------------------------------------------------------------
    logic [63:0] free_run [7];
    logic [63:0] size_run;
    logic [63:0] start_legal;
    logic [63:0] start_legal_q;
    logic        search_start;
    logic        search_q;
    logic [6:0]  search_segs_q;

    // free_run[k][i] is set when segments i to i + 2^k - 1 are free
    always_comb begin
        free_run[0] = ~segment_used_q;
        for (int k = 1; k < 7; k++) begin
            free_run[k] = free_run[k-1] & (free_run[k-1] >> (1 << (k - 1)));
        end
    end

    always_comb begin
        size_run = '0;
        for (int k = 0; k < 7; k++) begin
            size_run = size_run | (head_size_log[k] ? free_run[k] : 64'd0);
        end
    end

    // Two runs of 2^k overlap to cover S, and zero fill keeps i + S <= 64
    assign start_legal  = size_run & (size_run >> head_size_offset);
    assign search_start = search_req & !search_q;

    always_ff @(posedge clk) begin
        start_legal_q <= start_legal;
        search_segs_q <= head_segs;
    end

    // Lowest free slot
    logic [31:0] slot_free_below;
    logic [31:0] slot_free_first;
    logic [4:0]  slot_pick;
    logic [4:0]  slot_pick_q;

    always_comb begin
        slot_free_below = ~slot_used_q;
        for (int level = 0; level < 5; level++) begin
            slot_free_below = slot_free_below | (slot_free_below << (1 << level));
        end
    end

    assign slot_free_first = ~slot_used_q & ~(slot_free_below << 1);

    always_comb begin
        slot_pick = '0;
        for (int i = 0; i < 32; i++) begin
            slot_pick = slot_pick | (slot_free_first[i] ? 5'(i) : 5'd0);
        end
    end

    always_ff @(posedge clk) begin
        slot_pick_q <= slot_pick;
    end

    // ------------------------------------------------------------------
    // Search, cycle 2: first fit and bitmap update
    // ------------------------------------------------------------------
    logic [63:0] legal_from_base;
    logic [63:0] legal_first;
    logic [5:0]  chosen_base;
    logic [63:0] run_mask;
    logic [63:0] release_mask;
    logic [6:0]  release_end;
    logic [31:0] release_slot_mask;
    logic [31:0] alloc_slot_mask;

    always_comb begin
        legal_from_base = start_legal_q;
        for (int level = 0; level < 6; level++) begin
            legal_from_base = legal_from_base | (legal_from_base << (1 << level));
        end
    end

    assign legal_first = start_legal_q & ~(legal_from_base << 1);

    always_comb begin
        chosen_base = '0;
        for (int i = 0; i < 64; i++) begin
            chosen_base = chosen_base | (legal_first[i] ? 6'(i) : 6'd0);
        end
    end

    assign run_mask = legal_from_base & ~(legal_from_base << search_segs_q);

    // Released range, applied in the same update
    assign release_end       = {1'b0, release_base} + release_segs;
    assign release_mask      = release_valid ? (~64'd0 << release_base) & ~(~64'd0 << release_end) : 64'd0;
    assign release_slot_mask = release_valid ? 32'd1 << release_slot : 32'd0;
    assign alloc_slot_mask   = search_q ? 32'd1 << slot_pick_q : 32'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            search_q       <= 1'b0;
            segment_used_q <= '0;
            slot_used_q    <= '0;
            net_slots_q    <= 6'd32;
            owed_segs_q    <= '0;
            admitted_q     <= 1'b0;
        end else begin
            search_q       <= search_start;
            segment_used_q <= (segment_used_q & ~release_mask) | (search_q ? run_mask : 64'd0);
            slot_used_q    <= (slot_used_q & ~release_slot_mask) | alloc_slot_mask;
            net_slots_q    <= net_slots_q - (admit_add ? admit_waves : 6'd0) + {5'd0, release_valid};
            owed_segs_q    <= owed_segs_q + (admit_add ? admit_segs : 7'd0) - (search_q ? search_segs_q : 7'd0);
            admitted_q     <= admit_add;
        end
    end

    assign alloc      = search_q;
    assign alloc_base = chosen_base;
    assign alloc_slot = slot_pick_q;
    assign slot_used  = slot_used_q;

    // ------------------------------------------------------------------
    // Published figures
    // ------------------------------------------------------------------
    // The bitmap, free slots and owed segments of one edge travel down the
    // stages together, and wg_admit travels with the first snapshot that
    // counts its workgroup. A search places its wave by the bitmap from
    // before the edge that starts it, so the snapshot of the search cycle
    // leaves out the release merged at that edge: it shows the bitmap that
    // the search reads, with the wave still owed. Later allocations fill a
    // hole below the largest run of the bitmap they read or take owed
    // segments from it, and releases only add, so the net figures never
    // promise more than the partition holds.
    logic [14:0] chunk_runs_now [4];
    logic [4:0]  chunk_prefix_q  [1:3];
    logic [4:0]  chunk_suffix_q  [0:2];
    logic [4:0]  chunk_longest_q [0:3];
    logic [5:0]  low_bridge;
    logic [5:0]  high_bridge;
    logic [5:0]  low_suffix_q;
    logic [5:0]  low_longest_q;
    logic [5:0]  high_prefix_q;
    logic [5:0]  high_longest_q;
    logic [6:0]  longest_q;
    logic [5:0]  stage_slots_q [3];
    logic [6:0]  stage_owed_q  [3];
    logic [2:0]  stage_full_q;
    logic [2:0]  stage_admit_q;
    logic        wg_admit_q;
    logic [5:0]  avail_slots_q;
    logic [6:0]  avail_run_q;
    logic [63:0] segment_free;
    logic [63:0] search_release_q;

    // The release merged at the edge that starts a search, kept for the
    // search cycle alone
    always_ff @(posedge clk) begin
        search_release_q <= search_start ? release_mask : 64'd0;
    end

    assign segment_free = ~(segment_used_q | search_release_q);

    for (genvar c = 0; c < 4; c++) begin : g_chunk
        assign chunk_runs_now[c] = chunk_runs(segment_free[16*c +: 16]);
    end

    // Stage 1, runs of 16-segment chunks
    always_ff @(posedge clk) begin
        for (int c = 1; c < 4; c++) begin
            chunk_prefix_q[c] <= chunk_runs_now[c][14:10];
        end
        for (int c = 0; c < 3; c++) begin
            chunk_suffix_q[c] <= chunk_runs_now[c][9:5];
        end
        for (int c = 0; c < 4; c++) begin
            chunk_longest_q[c] <= chunk_runs_now[c][4:0];
        end
    end

    // Stage 2, halves. A full chunk extends the bridge across it.
    assign low_bridge  = {1'b0, chunk_suffix_q[0]} + {1'b0, chunk_prefix_q[1]};
    assign high_bridge = {1'b0, chunk_suffix_q[2]} + {1'b0, chunk_prefix_q[3]};

    always_ff @(posedge clk) begin
        low_suffix_q   <= (chunk_suffix_q[1] == 5'd16) ? low_bridge : {1'b0, chunk_suffix_q[1]};
        low_longest_q  <= 6'(longest_of({2'b0, chunk_longest_q[0]}, {2'b0, chunk_longest_q[1]}, {1'b0, low_bridge}));
        high_prefix_q  <= (chunk_prefix_q[2] == 5'd16) ? high_bridge : {1'b0, chunk_prefix_q[2]};
        high_longest_q <= 6'(longest_of({2'b0, chunk_longest_q[2]}, {2'b0, chunk_longest_q[3]}, {1'b0, high_bridge}));
    end

    // Stage 3, whole bitmap
    always_ff @(posedge clk) begin
        longest_q <= longest_of({1'b0, low_longest_q}, {1'b0, high_longest_q}, {1'b0, low_suffix_q} + {1'b0, high_prefix_q});
    end

    always_ff @(posedge clk) begin
        stage_slots_q[0] <= net_slots_q;
        stage_slots_q[1] <= stage_slots_q[0];
        stage_slots_q[2] <= stage_slots_q[1];
        stage_owed_q[0]  <= owed_segs_q;
        stage_owed_q[1]  <= stage_owed_q[0];
        stage_owed_q[2]  <= stage_owed_q[1];
    end

    // stage_full_q resets to ones, so the figures read 0 until the first
    // snapshot arrives. A full admission queue also publishes 0, which
    // stops further assignments until an entry frees.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_full_q  <= '1;
            stage_admit_q <= '0;
            wg_admit_q    <= 1'b0;
            avail_slots_q <= '0;
            avail_run_q   <= '0;
        end else begin
            stage_full_q  <= {stage_full_q[1:0], queue_full};
            stage_admit_q <= {stage_admit_q[1:0], admitted_q};
            wg_admit_q    <= stage_admit_q[2];
            avail_slots_q <= stage_full_q[2] ? 6'd0 : stage_slots_q[2];
            avail_run_q   <= (stage_full_q[2] || longest_q <= stage_owed_q[2]) ? 7'd0 : longest_q - stage_owed_q[2];
        end
    end

    assign wg_admit    = wg_admit_q;
    assign avail_slots = avail_slots_q;
    assign avail_run   = avail_run_q;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------
`ifndef SYNTHESIS
    // The checks wait for a first reset, because at the top rst_n comes
    // through registers that power up at an unknown value. Synthesis skips
    // the section, since even the unloaded flag reorders the mapped netlist.
    logic reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (rst_n && reset_seen) begin
            assert (!(search_q && start_legal_q == 64'd0));
            assert (!(search_q && slot_used_q[slot_pick_q]));
            assert (!(search_q && (segment_used_q & run_mask) != 64'd0));
            assert (!(release_valid && (segment_used_q & release_mask) != release_mask));
            assert (!(admit_add && net_slots_q < admit_waves));
            assert (!(search_q && owed_segs_q + (admit_add ? admit_segs : 7'd0) < search_segs_q));
        end
    end
`endif

endmodule
