// ======================================================================
// wla_scan_tb.sv
// Scan shift through every chain of one netlist
// ======================================================================
`timescale 1ns / 1ps

module wla_scan_tb;

`ifdef WLA_TOP_LEVEL
    localparam int CHAINS = 19;
`else
    localparam int CHAINS = 4;
`endif

    localparam int PATTERN_BITS = 64;
    localparam int SETTLE       = 4;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------
    // scan_flops is the number of scan flops that the chains must hold in
    // all. No chain leaves its own netlist, so none is longer than
    // max_length, the scan flops of the largest one. period_ps is the shift
    // period of the constraints.
    int scan_flops;
    int max_length;
    int period_ps;

    initial begin
        if (!$value$plusargs("scan_flops=%d", scan_flops)
            || !$value$plusargs("max_length=%d", max_length)
            || !$value$plusargs("period_ps=%d", period_ps)) begin
            $display("SCAN FAIL: +scan_flops, +max_length and +period_ps are required");
            $fatal(1);
        end
    end

    // ------------------------------------------------------------------
    // Design in shift mode
    // ------------------------------------------------------------------
    // Both clocks are the one shift clock, and every functional input is
    // held at 0 with the resets released.
    logic              shift_clk = 1'b0;
    logic              scan_en   = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    wire  [CHAINS-1:0] scan_out;

    initial begin
        #1;
        forever #(period_ps / 2000.0) shift_clk = ~shift_clk;
    end

`ifdef WLA_TOP_LEVEL
    wla_top dut (
        .core_clk         (shift_clk),
        .csr_clk          (shift_clk),
        .core_rst_n       (1'b1),
        .csr_rst_n        (1'b1),
        .disp_valid       (1'b0),
        .disp_data        (128'd0),
        .csr_req          (1'b0),
        .csr_we           (1'b0),
        .csr_addr         (5'd0),
        .csr_wdata        (32'd0),
        .simd0_vrf_credit (1'b0),
        .simd0_ret_valid  (1'b0),
        .simd0_ret_slot   (5'd0),
        .simd1_vrf_credit (1'b0),
        .simd1_ret_valid  (1'b0),
        .simd1_ret_slot   (5'd0),
        .simd2_vrf_credit (1'b0),
        .simd2_ret_valid  (1'b0),
        .simd2_ret_slot   (5'd0),
        .simd3_vrf_credit (1'b0),
        .simd3_ret_valid  (1'b0),
        .simd3_ret_slot   (5'd0),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );
`else
    wla_simd dut (
        .core_clk   (shift_clk),
        .core_rst_n (1'b1),
        .wg_valid   (1'b0),
        .wg_data    (152'd0),
        .vrf_credit (1'b0),
        .ret_valid  (1'b0),
        .ret_slot   (5'd0),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    // ------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------
    // Each chain gets its own pattern, so that two crossed chains differ.
    // The first bit is 1 and marks the start.
    logic [PATTERN_BITS-1:0] pattern [CHAINS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] lfsr;
            lfsr = 32'hACE1_0000 + 32'(chain) * 32'h9E37;
            pattern[chain][0] = 1'b1;
            for (int bit_index = 1; bit_index < PATTERN_BITS; bit_index++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[chain][bit_index] = lfsr[0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------
    // scan_in changes on the falling edge and scan_out is sampled there.
    // After rising edge j, a chain of length L shows the bit that went in
    // at edge j - L + 1, inverted when L is odd, because every SDFH stage
    // drives only QN.
    int errors = 0;
    int length [CHAINS];

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR: %s", message);
        end
    endtask

    initial begin
        int cycle;
        int known;
        int start;
        int longest;
        int total;
        logic expected;

        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
        end
        #1;

        // Flush with zeros. Every flop starts unknown, so a chain's output
        // becomes known at the edge whose count is its length.
        cycle = 0;
        known = 0;
        while (known < CHAINS && cycle < max_length + SETTLE) begin
            @(posedge shift_clk);
            cycle++;
            @(negedge shift_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] == 0 && !$isunknown(scan_out[chain])) begin
                    length[chain] = cycle;
                    known++;
                end
            end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                fail($sformatf("chain %0d: scan_out is still %b after %0d shift cycles",
                               chain, scan_out[chain], cycle));
            end
        end

        // Pattern, then zeros until the longest chain has shown all of it
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        repeat (SETTLE) begin
            @(posedge shift_clk);
            cycle++;
            @(negedge shift_clk);
        end
        start = cycle + 1;

        while (cycle < start + longest + PATTERN_BITS + SETTLE) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = (cycle + 1 - start < PATTERN_BITS)
                                 ? pattern[chain][cycle + 1 - start] : 1'b0;
            end
            @(posedge shift_clk);
            cycle++;
            @(negedge shift_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int bit_index;
                if (length[chain] == 0) begin
                    continue;
                end
                bit_index = cycle - length[chain] + 1 - start;
                expected = (bit_index >= 0 && bit_index < PATTERN_BITS) ? pattern[chain][bit_index] : 1'b0;
                expected = expected ^ length[chain][0];
                if (scan_out[chain] !== expected) begin
                    fail($sformatf("chain %0d: scan_out is %b at shift cycle %0d, expected %b (bit %0d)",
                                   chain, scan_out[chain], cycle, expected, bit_index));
                end
            end
        end

        // Lengths
        total = 0;
        $display("chain  length  scan_out");
        for (int chain = 0; chain < CHAINS; chain++) begin
            total += length[chain];
            $display("%5d  %6d  %s", chain, length[chain],
                     (length[chain] == 0) ? "unknown" : length[chain][0] ? "inverted" : "true");
        end
        $display("total  %6d  of %0d scan flops, %0d shift cycles", total, scan_flops, cycle);
        if (total != scan_flops) begin
            fail($sformatf("the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops));
        end

        if (errors == 0) begin
            $display("SCAN PASS");
            $finish;
        end
        $display("SCAN FAIL: %0d errors", errors);
        $fatal(1);
    end

endmodule
