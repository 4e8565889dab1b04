// ======================================================================
// wla_dispatch.sv
// Dispatch port, workgroup queue and descriptor lookup
// ======================================================================
module wla_dispatch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         disp_valid,
    output logic         disp_ready,
    // Only desc, wg_id and disp_num are kept
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] disp_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         disp_enable,

    input  logic         desc_write,
    input  logic [5:0]   desc_index,
    input  logic [255:0] desc_data,
    input  logic         count_clear,
    input  logic [4:0]   cause_clear,
    output logic [15:0]  drop_count,
    output logic [4:0]   drop_cause,
    output logic [7:0]   queued,

    input  logic         commit,
    output logic         work_valid,
    output logic         work_load,
    output logic [5:0]   next_waves,
    output logic [6:0]   next_wave_segments,
    output logic [5:0]   work_waves,
    output logic [6:0]   work_segments,
    output logic [6:0]   work_wave_segments,
    output logic [8:0]   work_lds_size,
    output logic         work_lds_none,
    output logic [31:0]  work_wg_id,
    output logic [47:0]  work_code_addr,
    output logic [15:0]  work_disp_num,
    output logic [11:0]  work_flags,
    output logic [3:0]   work_dim_x_log,
    output logic [3:0]   work_dim_y_log
);

    // Queue entry: disp_num 53:38, wg_id 37:6, desc 5:0
    localparam int ENTRY_BITS = 54;

    logic                  disp_ready_q;
    logic                  accept;
    logic                  input_valid_q;
    logic [ENTRY_BITS-1:0] input_entry_q;
    logic                  input_clk;

    logic [7:0]            write_pointer_q;
    logic [7:0]            read_pointer_q;
    logic [7:0]            write_pointer_plus;
    logic [7:0]            read_pointer_plus;
    logic                  queue_data_valid_q;
    logic                  queue_empty;
    logic                  push;
    logic                  pop;
    logic                  bypass;
    logic                  queue_read;
    logic [6:0]            queue_address;
    // Bits 63:54 of a queue entry are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]           queue_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    logic                  source_valid;
    logic [ENTRY_BITS-1:0] source_entry;
    logic                  head_valid_q;
    logic                  head_read_q;
    logic [ENTRY_BITS-1:0] head_entry_q;
    logic                  head_clk;
    logic                  head_take;
    logic                  head_load;
    logic                  head_leave;

    logic                  desc_read;
    logic [5:0]            desc_address;
    // Descriptor bits outside its fields are stored and ignored
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0]          desc_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    logic                  work_valid_q;
    logic                  work_drop_q;
    logic [4:0]            work_cause_q;
    logic                  work_clk;
    logic                  drop;
    logic                  work_take;

    logic [7:0]            queued_q;
    logic                  entered_q;
    logic [7:0]            queued_now;
    logic                  full_now;
    logic                  full_after_accept;
    logic                  full_next;
    logic [15:0]           drop_count_q;
    logic [4:0]            drop_cause_q;

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    assign accept = disp_valid & disp_ready_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid_q <= 1'b0;
        end else begin
            input_valid_q <= accept;
        end
    end

    wla_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_entry_q <= {disp_data[63:16], disp_data[5:0]};
    end

    // ------------------------------------------------------------------
    // Workgroup queue
    // ------------------------------------------------------------------

    // The input register empties every cycle, into the head register while
    // the queue is empty and otherwise into the queue. Its write has the
    // port first, and reads use the cycles in between.
    assign write_pointer_plus = write_pointer_q + 8'd1;
    assign read_pointer_plus  = read_pointer_q + 8'd1;
    assign queue_empty        = write_pointer_q == read_pointer_q;
    assign source_valid       = queue_empty ? input_valid_q : queue_data_valid_q;
    assign source_entry       = queue_empty ? input_entry_q : queue_read_data[ENTRY_BITS-1:0];

    assign bypass = queue_empty & input_valid_q & head_take;
    assign push   = input_valid_q & ~bypass;
    assign pop    = ~queue_empty & queue_data_valid_q & head_take;

    // Read ahead while an entry stays in the queue. An entry that the head
    // register does not take is read again.
    assign queue_read    = ~push & (pop ? read_pointer_plus != write_pointer_q : ~queue_empty);
    assign queue_address = push ? write_pointer_q[6:0]
                         : pop  ? read_pointer_plus[6:0]
                         :        read_pointer_q[6:0];

    wla_sram_128x64 u_queue (
        .clk        (clk),
        .enable     (push | queue_read),
        .write      (push),
        .address    (queue_address),
        .write_data ({{(64 - ENTRY_BITS){1'b0}}, input_entry_q}),
        .read_data  (queue_read_data)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q    <= 8'd0;
            read_pointer_q     <= 8'd0;
            queue_data_valid_q <= 1'b0;
        end else begin
            if (push) begin
                write_pointer_q <= write_pointer_plus;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_plus;
            end
            queue_data_valid_q <= queue_read;
        end
    end

    // ------------------------------------------------------------------
    // Head register and descriptor read
    // ------------------------------------------------------------------

    assign head_leave = head_valid_q & head_read_q & work_take;
    assign head_take  = ~head_valid_q | head_leave;
    assign head_load  = head_take & source_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            head_read_q  <= 1'b0;
        end else begin
            head_valid_q <= head_load | (head_valid_q & ~head_leave);
            head_read_q  <= desc_read;
        end
    end

    wla_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_entry_q <= source_entry;
    end

    // The descriptor of the workgroup that the head register holds next is
    // read every cycle until the workgroup moves on, because read data lasts
    // one cycle. A commit takes the port and the read follows a cycle later.
    assign desc_read    = ~desc_write & (head_load | (head_valid_q & ~head_leave));
    assign desc_address = desc_write ? desc_index
                        : head_load  ? source_entry[5:0]
                        :              head_entry_q[5:0];

    wla_sram_64x256 u_descriptors (
        .clk        (clk),
        .enable     (desc_write | desc_read),
        .write      (desc_write),
        .address    (desc_address),
        .write_data (desc_data),
        .read_data  (desc_read_data)
    );

    // ------------------------------------------------------------------
    // Allocation stage
    // ------------------------------------------------------------------

    assign drop      = work_valid_q & work_drop_q;
    assign work_take = ~work_valid_q | drop | commit;
    assign work_load = head_leave;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            work_valid_q <= 1'b0;
        end else begin
            work_valid_q <= work_load | (work_valid_q & ~work_take);
        end
    end

    wla_clock_gate u_work_gate (
        .clk       (clk),
        .enable    (work_load),
        .scan_en   (scan_en),
        .gated_clk (work_clk)
    );

    // Descriptor fields
    always_ff @(posedge work_clk) begin
        work_code_addr     <= desc_read_data[47:0];
        work_flags         <= desc_read_data[59:48];
        work_waves         <= desc_read_data[69:64];
        work_segments      <= desc_read_data[78:72];
        work_lds_size      <= desc_read_data[88:80];
        work_lds_none      <= desc_read_data[88:80] == 9'd0;
        work_dim_x_log     <= desc_read_data[99:96];
        work_dim_y_log     <= desc_read_data[103:100];
        work_wave_segments <= desc_read_data[110:104];
        work_cause_q       <= desc_read_data[115:111];
        work_drop_q        <= desc_read_data[115:111] != 5'd0;
        work_wg_id         <= head_entry_q[37:6];
        work_disp_num      <= head_entry_q[53:38];
    end

    assign work_valid         = work_valid_q & ~work_drop_q;
    assign next_waves         = desc_read_data[69:64];
    assign next_wave_segments = desc_read_data[110:104];

    // ------------------------------------------------------------------
    // Drop counters
    // ------------------------------------------------------------------

    // A drop in the same cycle as a clear is counted after the clear
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_count_q <= 16'd0;
            drop_cause_q <= 5'd0;
        end else begin
            if (count_clear) begin
                drop_count_q <= {15'd0, drop};
            end else if (drop && drop_count_q != 16'hFFFF) begin
                drop_count_q <= drop_count_q + 16'd1;
            end
            drop_cause_q <= (drop_cause_q & ~cause_clear) | (drop ? work_cause_q : 5'd0);
        end
    end

    assign drop_count = drop_count_q;
    assign drop_cause = drop_cause_q;

    // ------------------------------------------------------------------
    // Queue occupancy and ready
    // ------------------------------------------------------------------

    // Queued counts the input register, the queue and the head register,
    // at most 128. The count register lags a cycle so that the late accept
    // and head_leave only select between limits taken from registers.
    assign queued_now        = queued_q + {7'd0, input_valid_q} - {7'd0, entered_q};
    assign full_now          = queued_now[7];
    assign full_after_accept = queued_now >= 8'd127;

    always_comb begin
        case ({accept, head_leave})
            2'b10:   full_next = full_after_accept;
            2'b01:   full_next = 1'b0;
            default: full_next = full_now;
        endcase
    end

    // Ready also drops for the cycle after an accept while the queue holds
    // entries, so that the queue gets a read cycle between two writes.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queued_q     <= 8'd0;
            entered_q    <= 1'b0;
            disp_ready_q <= 1'b0;
        end else begin
            queued_q     <= queued_now;
            entered_q    <= head_leave;
            disp_ready_q <= disp_enable & ~full_next & ~(accept & ~queue_empty);
        end
    end

    assign disp_ready = disp_ready_q;
    assign queued     = queued_now;

endmodule
