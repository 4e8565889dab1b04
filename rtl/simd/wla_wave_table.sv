// ======================================================================
// wla_wave_table.sv
// Resident wave table and retire path
// ======================================================================
module wla_wave_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         lnc_valid,
    input  logic [159:0] lnc_data,
    input  logic [3:0]   lnc_dim_x_log,
    input  logic [3:0]   lnc_dim_y_log,
    input  logic         gen_read,
    input  logic [4:0]   gen_read_slot,
    output logic [31:0]  gen_wg_id,
    output logic [4:0]   gen_wave,
    output logic [5:0]   gen_waves,
    output logic [5:0]   gen_base,
    output logic [3:0]   gen_dim_x_log,
    output logic [3:0]   gen_dim_y_log,
    input  logic         ret_valid,
    input  logic [4:0]   ret_slot,
    input  logic [31:0]  slot_used,
    output logic         done_valid,
    output logic [5:0]   done_tag,
    output logic         release_valid,
    output logic [4:0]   release_slot,
    output logic [5:0]   release_base,
    output logic [6:0]   release_segs
);

    // ------------------------------------------------------------------
    // Table word
    // ------------------------------------------------------------------
    // The retire fields sit in word 0 and the generator fields in words 1
    // to 3, so a retire read and a generator read never share a macro.
    // Every write fills all four words from the launch registers.
    logic [4:0]  write_slot;
    logic [45:0] write_word [4];
    logic [45:0] read_word  [4];

    assign write_slot    = lnc_data[4:0];
    assign write_word[0] = {5'd0, lnc_data[45:29], lnc_data[4:0], lnc_data[28:16], lnc_data[51:46]};
    assign write_word[1] = {3'd0, lnc_data[15:5], lnc_data[83:52]};
    assign write_word[2] = {lnc_data[123:84], lnc_data[21:16]};
    assign write_word[3] = {2'd0, lnc_data[159:124], lnc_dim_y_log, lnc_dim_x_log};

    // ------------------------------------------------------------------
    // Retire requests
    // ------------------------------------------------------------------
    logic        ret_valid_q;
    logic [4:0]  ret_slot_q;
    logic [31:0] pending_q;
    logic [31:0] retiring_q;
    logic [31:0] ret_slot_mask;
    logic        ret_accept;
    logic        older_waiting;
    logic [31:0] pending_below;
    logic [31:0] pending_first;
    logic [4:0]  pending_slot;
    logic        retire_read;
    logic [4:0]  retire_slot;
    logic        retire_direct;
    logic        retire_read_q;
    logic [4:0]  retire_slot_q;
    logic        release_valid_q;
    logic [4:0]  release_slot_q;

    // A retire counts only for a wave that the SIMD already holds, so the slot
    // being launched in the retire's own cycle is not resident yet
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ret_valid_q <= 1'b0;
        end else begin
            ret_valid_q <= ret_valid & slot_used[ret_slot] & ~(lnc_valid && write_slot == ret_slot);
        end
        ret_slot_q <= ret_slot;
    end

    assign ret_slot_mask = 32'd1 << ret_slot_q;
    assign ret_accept    = ret_valid_q & slot_used[ret_slot_q] & ~retiring_q[ret_slot_q];
    assign older_waiting = |pending_q;

    // Lowest waiting slot
    always_comb begin
        pending_below = pending_q;
        for (int level = 0; level < 5; level++) begin
            pending_below = pending_below | (pending_below << (1 << level));
        end
    end

    assign pending_first = pending_q & ~(pending_below << 1);

    always_comb begin
        pending_slot = '0;
        for (int i = 0; i < 32; i++) begin
            pending_slot = pending_slot | (pending_first[i] ? 5'(i) : 5'd0);
        end
    end

    // A new retire goes straight to the table when nothing older waits
    assign retire_read   = !lnc_valid & (older_waiting | ret_accept);
    assign retire_direct = retire_read & !older_waiting;
    assign retire_slot   = older_waiting ? pending_slot : ret_slot_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_q     <= '0;
            retiring_q    <= '0;
            retire_read_q <= 1'b0;
        end else begin
            pending_q     <= (pending_q & ~(retire_read & older_waiting ? pending_first : 32'd0))
                           | (ret_accept & !retire_direct ? ret_slot_mask : 32'd0);
            retiring_q    <= (retiring_q | (ret_accept ? ret_slot_mask : 32'd0))
                           & ~(release_valid_q ? 32'd1 << release_slot_q : 32'd0);
            retire_read_q <= retire_read;
        end
        retire_slot_q <= retire_slot;
    end

    // ------------------------------------------------------------------
    // Table macros
    // ------------------------------------------------------------------
    wla_sram_32x46 u_table0 (
        .clk        (clk),
        .enable     (lnc_valid | retire_read),
        .write      (lnc_valid),
        .address    (lnc_valid ? write_slot : retire_slot),
        .write_data (write_word[0]),
        .read_data  (read_word[0])
    );

    wla_sram_32x46 u_table1 (
        .clk        (clk),
        .enable     (lnc_valid | gen_read),
        .write      (lnc_valid),
        .address    (lnc_valid ? write_slot : gen_read_slot),
        .write_data (write_word[1]),
        .read_data  (read_word[1])
    );

    wla_sram_32x46 u_table2 (
        .clk        (clk),
        .enable     (lnc_valid | gen_read),
        .write      (lnc_valid),
        .address    (lnc_valid ? write_slot : gen_read_slot),
        .write_data (write_word[2]),
        .read_data  (read_word[2])
    );

    wla_sram_32x46 u_table3 (
        .clk        (clk),
        .enable     (lnc_valid | gen_read),
        .write      (lnc_valid),
        .address    (lnc_valid ? write_slot : gen_read_slot),
        .write_data (write_word[3]),
        .read_data  (read_word[3])
    );

    // ------------------------------------------------------------------
    // Generator fields, valid the cycle after gen_read
    // ------------------------------------------------------------------
    logic [2:0]  word1_unused;
    logic [39:0] word2_unused;
    logic [37:0] word3_unused;

    assign gen_wg_id     = read_word[1][31:0];
    assign gen_wave      = read_word[1][36:32];
    assign gen_waves     = read_word[1][42:37];
    assign word1_unused  = read_word[1][45:43];
    assign gen_base      = read_word[2][5:0];
    assign word2_unused  = read_word[2][45:6];
    assign gen_dim_x_log = read_word[3][3:0];
    assign gen_dim_y_log = read_word[3][7:4];
    assign word3_unused  = read_word[3][45:8];

    // ------------------------------------------------------------------
    // Retire completion
    // ------------------------------------------------------------------
    logic        done_valid_q;
    logic [5:0]  done_tag_q;
    logic [5:0]  release_base_q;
    logic [6:0]  release_segs_q;
    logic [26:0] word0_unused;

    assign word0_unused = read_word[0][45:19];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_valid_q    <= 1'b0;
            done_tag_q      <= '0;
            release_valid_q <= 1'b0;
        end else begin
            done_valid_q    <= retire_read_q;
            release_valid_q <= retire_read_q;
            if (retire_read_q) begin
                done_tag_q <= read_word[0][5:0];
            end
        end
        if (retire_read_q) begin
            release_slot_q <= retire_slot_q;
            release_base_q <= read_word[0][11:6];
            release_segs_q <= read_word[0][18:12];
        end
    end

    assign done_valid    = done_valid_q;
    assign done_tag      = done_tag_q;
    assign release_valid = release_valid_q;
    assign release_slot  = release_slot_q;
    assign release_base  = release_base_q;
    assign release_segs  = release_segs_q;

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
            assert (!(gen_read && lnc_valid));
            assert (!(lnc_valid && slot_used[write_slot] == 1'b0));
        end
    end
`endif

endmodule
