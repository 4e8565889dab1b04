// ======================================================================
// wla_launch.sv
// Launch descriptor assembly and launch port registers
// ======================================================================
module wla_launch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         alloc,
    input  logic [151:0] head_data,
    input  logic [4:0]   head_wave,
    input  logic [4:0]   alloc_slot,
    input  logic [5:0]   alloc_base,
    output logic         lnc_valid,
    output logic [159:0] lnc_data,
    output logic [3:0]   lnc_dim_x_log,
    output logic [3:0]   lnc_dim_y_log
);

    logic [159:0] descriptor;
    logic         launch_clk;
    logic         lnc_valid_q;
    logic [159:0] lnc_data_q;
    logic [3:0]   dim_x_log_q;
    logic [3:0]   dim_y_log_q;

    // ------------------------------------------------------------------
    // Descriptor fields
    // ------------------------------------------------------------------
    assign descriptor[4:0]     = alloc_slot;
    assign descriptor[9:5]     = head_wave;
    assign descriptor[15:10]   = head_data[5:0];
    assign descriptor[21:16]   = alloc_base;
    assign descriptor[28:22]   = head_data[12:6];
    assign descriptor[36:29]   = head_data[20:13];
    assign descriptor[45:37]   = head_data[29:21];
    assign descriptor[51:46]   = head_data[35:30];
    assign descriptor[83:52]   = head_data[67:36];
    assign descriptor[131:84]  = head_data[115:68];
    assign descriptor[147:132] = head_data[131:116];
    assign descriptor[159:148] = head_data[143:132];

    // ------------------------------------------------------------------
    // Launch registers
    // ------------------------------------------------------------------
    wla_clock_gate u_launch_gate (
        .clk       (clk),
        .enable    (alloc),
        .scan_en   (scan_en),
        .gated_clk (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
        lnc_data_q  <= descriptor;
        dim_x_log_q <= head_data[147:144];
        dim_y_log_q <= head_data[151:148];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lnc_valid_q <= 1'b0;
        end else begin
            lnc_valid_q <= alloc;
        end
    end

    assign lnc_valid     = lnc_valid_q;
    assign lnc_data      = lnc_data_q;
    assign lnc_dim_x_log = dim_x_log_q;
    assign lnc_dim_y_log = dim_y_log_q;

endmodule
