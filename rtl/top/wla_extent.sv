// ======================================================================
// wla_extent.sv
// Workgroup tags, live-wave counters and LDS extents
// ======================================================================
module wla_extent (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            commit,
    input  logic [5:0]      commit_waves,
    input  logic [7:0]      commit_base,
    input  logic [8:0]      commit_size,
    output logic            tag_ok,
    output logic [5:0]      tag,
    output logic            free_pending,

    input  logic [3:0]      done_valid,
    input  logic [3:0][5:0] done_tag,

    output logic            free_valid,
    output logic [7:0]      free_base,
    output logic [8:0]      free_size,
    output logic [6:0]      tags_in_use
);

    logic [3:0]      done_valid_q;
    logic [3:0][5:0] done_tag_q;
    logic [5:0]      live_q [64];
    logic [63:0]     retired;
    logic [63:0]     last_wave;
    logic [63:0]     last_wave_q;
    logic [63:0]     pending_q;
    logic [63:0]     pending_kept;
    logic [63:0]     pending_after_read;
    logic [63:0]     pick_kept;
    logic [63:0]     pick_after_read;
    logic [63:0]     pick_onehot_q;
    logic            pending_any_q;
    logic            tag_ok_q;
    logic [5:0]      read_tag;
    logic            read_issue;
    logic            read_valid_q;
    logic [5:0]      read_tag_q;
    // Bits 27:17 of an extent are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0]     extent_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic            free_valid_q;
    logic [5:0]      free_tag_q;
    logic [7:0]      free_base_q;
    logic [8:0]      free_size_q;
    logic [63:0]     used_q;
    logic [63:0]     taken;
    logic [63:0]     released;
    logic [63:0]     open_tags;
    logic [63:0]     open_after_take;
    logic [63:0]     open_onehot;
    logic [63:0]     next_onehot;
    logic [63:0]     tag_onehot_q;
    logic [6:0]      tags_in_use_q;

    function automatic logic [5:0] index_of(input logic [63:0] onehot);
        index_of = 6'd0;
        for (int slot = 0; slot < 64; slot++) begin
            index_of = index_of | (onehot[slot] ? 6'(slot) : 6'd0);
        end
    endfunction

    // ------------------------------------------------------------------
    // Wave done inputs
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_valid_q <= 4'd0;
        end else begin
            done_valid_q <= done_valid;
        end
    end

    always_ff @(posedge clk) begin
        done_tag_q <= done_tag;
    end

    // ------------------------------------------------------------------
    // Live-wave counters
    // ------------------------------------------------------------------

    // Every wave of a workgroup runs on the SIMD it was assigned to, so a
    // counter loses at most one wave a cycle. The counter that reaches zero
    // queues its workgroup for the extent read. Counters need no reset,
    // because only a committed tag can see a retire.
    always_comb begin
        for (int slot = 0; slot < 64; slot++) begin
            retired[slot] = 1'b0;
            for (int simd = 0; simd < 4; simd++) begin
                retired[slot] = retired[slot] | (done_valid_q[simd] && done_tag_q[simd] == 6'(slot));
            end
            last_wave[slot] = retired[slot] && live_q[slot] == 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 64; slot++) begin
            if (taken[slot]) begin
                live_q[slot] <= commit_waves;
            end else if (retired[slot]) begin
                live_q[slot] <= live_q[slot] - 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Extent port
    // ------------------------------------------------------------------

    // The next free to read is chosen a cycle ahead, for a read in this
    // cycle and for none, and kept one-hot so the port address is only an
    // encoder and a multiplexer away from registers.
    assign pending_kept       = pending_q | last_wave_q;
    assign pending_after_read = (pending_q & ~pick_onehot_q) | last_wave_q;

    wla_first_onehot #(
        .WIDTH (64)
    ) u_pick_kept (
        .vector (pending_kept),
        .onehot (pick_kept)
    );

    wla_first_onehot #(
        .WIDTH (64)
    ) u_pick_after_read (
        .vector (pending_after_read),
        .onehot (pick_after_read)
    );

    // A commit writes first and the chosen free reads otherwise
    assign free_pending = pending_any_q;
    assign read_issue   = pending_any_q & ~commit;
    assign read_tag     = index_of(pick_onehot_q);

    wla_sram_64x28 u_extents (
        .clk        (clk),
        .enable     (commit | pending_any_q),
        .write      (commit),
        .address    (commit ? tag : read_tag),
        .write_data ({11'd0, commit_size, commit_base}),
        .read_data  (extent_read_data)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_wave_q   <= 64'd0;
            pending_q     <= 64'd0;
            pick_onehot_q <= 64'd0;
            pending_any_q <= 1'b0;
            read_valid_q  <= 1'b0;
            free_valid_q  <= 1'b0;
        end else begin
            last_wave_q   <= last_wave;
            pending_q     <= read_issue ? pending_after_read : pending_kept;
            pick_onehot_q <= read_issue ? pick_after_read : pick_kept;
            pending_any_q <= read_issue ? pending_after_read != 64'd0 : pending_kept != 64'd0;
            read_valid_q  <= read_issue;
            free_valid_q  <= read_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        read_tag_q <= read_tag;
        if (read_valid_q) begin
            free_tag_q  <= read_tag_q;
            free_base_q <= extent_read_data[7:0];
            free_size_q <= extent_read_data[16:8];
        end
    end

    assign free_valid = free_valid_q;
    assign free_base  = free_base_q;
    assign free_size  = free_size_q;

    // ------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------

    // A tag is released in the cycle its free reaches the LDS bitmap, and
    // can be chosen from the next cycle on. The next tag is chosen a cycle
    // ahead, both for a commit in this cycle and for none, so the commit
    // only selects between the two. The choice is kept one-hot to keep this
    // loop short, and encoded after the register.
    assign taken           = commit ? tag_onehot_q : 64'd0;
    assign released        = free_valid_q ? 64'd1 << free_tag_q : 64'd0;
    assign open_tags       = ~used_q;
    assign open_after_take = open_tags & ~tag_onehot_q;

    wla_first_onehot #(
        .WIDTH (64)
    ) u_open_pick (
        .vector (open_tags),
        .onehot (open_onehot)
    );

    wla_first_onehot #(
        .WIDTH (64)
    ) u_next_pick (
        .vector (open_after_take),
        .onehot (next_onehot)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used_q        <= 64'd0;
            tag_onehot_q  <= 64'd0;
            tag_ok_q      <= 1'b0;
            tags_in_use_q <= 7'd0;
        end else begin
            used_q       <= (used_q | taken) & ~released;
            tag_onehot_q <= commit ? next_onehot : open_onehot;
            tag_ok_q     <= commit ? open_after_take != 64'd0 : open_tags != 64'd0;
            if (commit && !free_valid_q) begin
                tags_in_use_q <= tags_in_use_q + 7'd1;
            end else if (free_valid_q && !commit) begin
                tags_in_use_q <= tags_in_use_q - 7'd1;
            end
        end
    end

    assign tag = index_of(tag_onehot_q);

    assign tag_ok      = tag_ok_q;
    assign tags_in_use = tags_in_use_q;

endmodule
