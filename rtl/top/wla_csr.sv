// ======================================================================
// wla_csr.sv
// Register port and its crossing into the core
// ======================================================================
module wla_csr (
    input  logic         csr_clk,
    input  logic         csr_rst_n,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         handshake_rst_n,
    input  logic         scan_en,

    input  logic         csr_req,
    input  logic         csr_we,
    input  logic [4:0]   csr_addr,
    input  logic [31:0]  csr_wdata,
    output logic         csr_ack,
    output logic [31:0]  csr_rdata,

    output logic         disp_enable,
    output logic         desc_write,
    output logic [5:0]   desc_index,
    output logic [255:0] desc_data,
    output logic         count_clear,
    output logic [4:0]   cause_clear,
    input  logic [7:0]   queued,
    input  logic [6:0]   tags_in_use,
    input  logic [15:0]  drop_count,
    input  logic [4:0]   drop_cause
);

    localparam logic [4:0]  ADDR_ID          = 5'h00;
    localparam logic [4:0]  ADDR_CTRL        = 5'h01;
    localparam logic [4:0]  ADDR_DESC_INDEX  = 5'h02;
    localparam logic [4:0]  ADDR_DESC_COMMIT = 5'h03;
    localparam logic [4:0]  ADDR_STATUS      = 5'h10;
    localparam logic [4:0]  ADDR_DROP_COUNT  = 5'h11;
    localparam logic [4:0]  ADDR_DROP_CAUSE  = 5'h12;
    localparam logic [31:0] ID_VALUE         = 32'h574C_4101;

    // ==================================================================
    // Register-port clock domain
    // ==================================================================

    logic        request_q;
    logic        write_q;
    logic [4:0]  address_q;
    logic [31:0] write_data_q;
    logic        ack_q;
    logic [31:0] read_data_q;
    logic        enable_q;
    logic [5:0]  index_q;
    logic [31:0] desc_word [8];
    logic [6:0]  wave_segments_q;
    logic [4:0]  desc_cause_q;
    logic        cross_request_q;
    logic        cross_write_q;
    logic [4:0]  cross_address_q;
    logic [5:0]  cross_data_q;
    logic        cross_ack;
    logic [31:0] cross_read_data_q;

    logic        core_register;
    logic        open_access;
    logic        local_access;
    logic        local_write;
    logic        cross_start;
    logic        cross_done;
    logic [31:0] local_read_data;
    logic [6:0]  checked_wave_segments;
    logic [4:0]  checked_cause;
    logic        core_request;
    logic        core_ack_q;
    logic        core_access;
    logic        core_write;
    logic [31:0] core_read_data;

    // Port input register
    always_ff @(posedge csr_clk) begin
        if (!csr_rst_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= csr_req;
        end
    end

    always_ff @(posedge csr_clk) begin
        write_q      <= csr_we;
        address_q    <= csr_addr;
        write_data_q <= csr_wdata;
    end

    // Access decode
    assign core_register = (address_q == ADDR_DESC_COMMIT && write_q)
                         || (address_q == ADDR_STATUS && !write_q)
                         || address_q == ADDR_DROP_COUNT
                         || address_q == ADDR_DROP_CAUSE;

    assign open_access  = request_q & ~ack_q & ~cross_request_q;
    assign local_access = open_access & ~core_register;
    assign local_write  = local_access & write_q;
    assign cross_start  = open_access & core_register & ~cross_ack;
    assign cross_done   = cross_request_q & cross_ack;

    // Local registers
    always_ff @(posedge csr_clk) begin
        if (!csr_rst_n) begin
            enable_q <= 1'b0;
            index_q  <= 6'd0;
        end else begin
            if (local_write && address_q == ADDR_CTRL) begin
                enable_q <= write_data_q[0];
            end
            if (local_write && address_q == ADDR_DESC_INDEX) begin
                index_q <= write_data_q[5:0];
            end
        end
    end

    // Descriptor staging words
    wla_desc_check u_desc_check (
        .waves         (write_data_q[5:0]),
        .segments      (write_data_q[14:8]),
        .granules      (write_data_q[24:16]),
        .wave_segments (checked_wave_segments),
        .drop_cause    (checked_cause)
    );

    for (genvar word = 0; word < 8; word++) begin : g_desc_word
        logic word_clk;

        wla_clock_gate u_word_gate (
            .clk       (csr_clk),
            .enable    (local_write && address_q == 5'(8 + word)),
            .scan_en   (scan_en),
            .gated_clk (word_clk)
        );

        logic [31:0] word_q;

        always_ff @(posedge word_clk) begin
            word_q <= write_data_q;
        end

        assign desc_word[word] = word_q;

        // The checks of word 2 are stored with it
        if (word == 2) begin : g_check
            always_ff @(posedge word_clk) begin
                wave_segments_q <= checked_wave_segments;
                desc_cause_q    <= checked_cause;
            end
        end
    end

    // Local read data
    always_comb begin
        local_read_data = 32'd0;
        if (address_q[4:3] == 2'b01) begin
            local_read_data = desc_word[address_q[2:0]];
        end else begin
            case (address_q)
                ADDR_ID:         local_read_data = ID_VALUE;
                ADDR_CTRL:       local_read_data = {31'd0, enable_q};
                ADDR_DESC_INDEX: local_read_data = {26'd0, index_q};
                default:         local_read_data = 32'd0;
            endcase
        end
    end

    // Acknowledge and read data
    always_ff @(posedge csr_clk) begin
        if (!csr_rst_n) begin
            ack_q <= 1'b0;
        end else if (ack_q) begin
            ack_q <= request_q;
        end else begin
            ack_q <= local_access | cross_done;
        end
    end

    always_ff @(posedge csr_clk) begin
        if (local_access) begin
            read_data_q <= local_read_data;
        end else if (cross_done) begin
            read_data_q <= cross_read_data_q;
        end
    end

    assign csr_ack   = ack_q;
    assign csr_rdata = read_data_q;

    // Crossing request
    always_ff @(posedge csr_clk) begin
        if (!csr_rst_n) begin
            cross_request_q <= 1'b0;
        end else if (cross_start) begin
            cross_request_q <= 1'b1;
        end else if (cross_done) begin
            cross_request_q <= 1'b0;
        end
    end

    // A commit carries the descriptor index in place of the write data
    always_ff @(posedge csr_clk) begin
        if (cross_start) begin
            cross_write_q   <= write_q;
            cross_address_q <= address_q;
            cross_data_q    <= (address_q == ADDR_DESC_COMMIT) ? index_q : write_data_q[5:0];
        end
    end

    wla_sync u_ack_sync (
        .clk      (csr_clk),
        .rst_n    (csr_rst_n),
        .async_in (core_ack_q),
        .sync_out (cross_ack)
    );

    // ==================================================================
    // Core clock domain
    // ==================================================================

    wla_sync u_request_sync (
        .clk      (core_clk),
        .rst_n    (handshake_rst_n),
        .async_in (cross_request_q),
        .sync_out (core_request)
    );

    wla_sync u_enable_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (enable_q),
        .sync_out (disp_enable)
    );

    // The access is made in the one cycle in which the request is seen high,
    // the acknowledge is still low and the core is out of reset. The request
    // synchronizer and the acknowledge take the register-port reset, not the
    // core reset. An access acknowledged before a core reset therefore
    // completes with the read data from before it, which has no reset, and
    // an access not yet made waits and is made once the core leaves reset.
    // Read data is never rewritten while the port may be taking it.
    //
    // The synchronized core reset falls asynchronously, so the access takes
    // it through one more register, core_run_q, which changes only at
    // core_clk edges. The descriptor write, the read data register and the
    // acknowledge then see one value of the access in each cycle.
    logic core_run_q;

    always_ff @(posedge core_clk) begin
        core_run_q <= core_rst_n;
    end

    assign core_access = core_request & ~core_ack_q & core_run_q;
    assign core_write  = core_access & cross_write_q;

    always_ff @(posedge core_clk) begin
        if (!handshake_rst_n) begin
            core_ack_q <= 1'b0;
        end else if (core_access) begin
            core_ack_q <= 1'b1;
        end else if (!core_request) begin
            core_ack_q <= 1'b0;
        end
    end

    // Core read data
    always_comb begin
        case (cross_address_q)
            ADDR_STATUS:     core_read_data = {17'd0, tags_in_use, queued};
            ADDR_DROP_COUNT: core_read_data = {16'd0, drop_count};
            ADDR_DROP_CAUSE: core_read_data = {27'd0, drop_cause};
            default:         core_read_data = 32'd0;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (core_access) begin
            cross_read_data_q <= core_read_data;
        end
    end

    // Core writes
    assign desc_write  = core_write && cross_address_q == ADDR_DESC_COMMIT;
    assign count_clear = core_write && cross_address_q == ADDR_DROP_COUNT;
    assign cause_clear = (core_write && cross_address_q == ADDR_DROP_CAUSE) ? cross_data_q[4:0] : 5'd0;
    assign desc_index  = cross_data_q;

    // Bits 115:104 of the descriptor are unused, so they carry the checks
    assign desc_data = {desc_word[7], desc_word[6], desc_word[5], desc_word[4],
                        desc_word[3][31:20], desc_cause_q, wave_segments_q, desc_word[3][7:0],
                        desc_word[2], desc_word[1], desc_word[0]};

endmodule
