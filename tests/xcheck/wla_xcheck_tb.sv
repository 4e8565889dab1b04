// ======================================================================
// wla_xcheck_tb.sv
// Four-state check of the top level after reset
// ======================================================================
`timescale 1ns / 1ps

module wla_xcheck_tb;

    localparam real CORE_PERIOD = 1.111;
    localparam real CSR_PERIOD  = 4.0;

    // The partitions take the core reset two register stages after the
    // top, so their registers hold reset values from the third edge on
    localparam int CORE_RESET_EDGES = 3;
    localparam int CSR_RESET_EDGES  = 1;
    localparam int RESET_CYCLES     = 16;

    localparam int WATCHDOG_CYCLES  = 4000;
    localparam int ACK_TIMEOUT      = 100;
    localparam int RETIRE_DELAY     = 5;

    localparam logic [4:0]  REG_ID          = 5'h00;
    localparam logic [4:0]  REG_CTRL        = 5'h01;
    localparam logic [4:0]  REG_DESC_INDEX  = 5'h02;
    localparam logic [4:0]  REG_DESC_COMMIT = 5'h03;
    localparam logic [4:0]  REG_DESC_DATA   = 5'h08;
    localparam logic [4:0]  REG_STATUS      = 5'h10;
    localparam logic [4:0]  REG_DROP_COUNT  = 5'h11;
    localparam logic [31:0] ID_VALUE        = 32'h574C_4101;

    // Descriptor 5 has two waves of two segments and four LDS granules
    localparam logic [5:0]  DESC_INDEX = 6'd5;
    localparam int          WAVES      = 2;
    localparam int          SEGMENTS   = 2;
    localparam int          GRANULES   = 4;
    localparam int          ROWS       = 6 * WAVES;

    // ------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------
    logic core_clk = 1'b0;
    logic csr_clk  = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    // Offset so that the two clocks never share an edge
    initial begin
        #0.37;
        forever #(CSR_PERIOD / 2.0) csr_clk = ~csr_clk;
    end

    logic          core_rst_n;
    logic          csr_rst_n;
    logic          disp_valid;
    logic          disp_ready;
    logic [127:0]  disp_data;
    logic          csr_req;
    logic          csr_we;
    logic [4:0]    csr_addr;
    logic [31:0]   csr_wdata;
    logic          csr_ack;
    logic [31:0]   csr_rdata;
    logic          scan_en;
    logic [18:0]   scan_in;
    logic [18:0]   scan_out;

    logic [3:0]         lnc_valid;
    logic [3:0][159:0]  lnc_data;
    logic [3:0]         vrf_valid;
    logic [3:0]         vrf_last;
    logic [3:0][4:0]    vrf_slot;
    logic [3:0][9:0]    vrf_addr;
    logic [3:0][511:0]  vrf_data;
    logic [3:0]         vrf_credit;
    logic [3:0]         ret_valid;
    logic [3:0][4:0]    ret_slot;

    wla_top dut (
        .core_clk         (core_clk),
        .csr_clk          (csr_clk),
        .core_rst_n       (core_rst_n),
        .csr_rst_n        (csr_rst_n),
        .disp_valid       (disp_valid),
        .disp_ready       (disp_ready),
        .disp_data        (disp_data),
        .csr_req          (csr_req),
        .csr_we           (csr_we),
        .csr_addr         (csr_addr),
        .csr_wdata        (csr_wdata),
        .csr_ack          (csr_ack),
        .csr_rdata        (csr_rdata),
        .simd0_lnc_valid  (lnc_valid[0]),
        .simd0_lnc_data   (lnc_data[0]),
        .simd0_vrf_valid  (vrf_valid[0]),
        .simd0_vrf_last   (vrf_last[0]),
        .simd0_vrf_slot   (vrf_slot[0]),
        .simd0_vrf_addr   (vrf_addr[0]),
        .simd0_vrf_data   (vrf_data[0]),
        .simd0_vrf_credit (vrf_credit[0]),
        .simd0_ret_valid  (ret_valid[0]),
        .simd0_ret_slot   (ret_slot[0]),
        .simd1_lnc_valid  (lnc_valid[1]),
        .simd1_lnc_data   (lnc_data[1]),
        .simd1_vrf_valid  (vrf_valid[1]),
        .simd1_vrf_last   (vrf_last[1]),
        .simd1_vrf_slot   (vrf_slot[1]),
        .simd1_vrf_addr   (vrf_addr[1]),
        .simd1_vrf_data   (vrf_data[1]),
        .simd1_vrf_credit (vrf_credit[1]),
        .simd1_ret_valid  (ret_valid[1]),
        .simd1_ret_slot   (ret_slot[1]),
        .simd2_lnc_valid  (lnc_valid[2]),
        .simd2_lnc_data   (lnc_data[2]),
        .simd2_vrf_valid  (vrf_valid[2]),
        .simd2_vrf_last   (vrf_last[2]),
        .simd2_vrf_slot   (vrf_slot[2]),
        .simd2_vrf_addr   (vrf_addr[2]),
        .simd2_vrf_data   (vrf_data[2]),
        .simd2_vrf_credit (vrf_credit[2]),
        .simd2_ret_valid  (ret_valid[2]),
        .simd2_ret_slot   (ret_slot[2]),
        .simd3_lnc_valid  (lnc_valid[3]),
        .simd3_lnc_data   (lnc_data[3]),
        .simd3_vrf_valid  (vrf_valid[3]),
        .simd3_vrf_last   (vrf_last[3]),
        .simd3_vrf_slot   (vrf_slot[3]),
        .simd3_vrf_addr   (vrf_addr[3]),
        .simd3_vrf_data   (vrf_data[3]),
        .simd3_vrf_credit (vrf_credit[3]),
        .simd3_ret_valid  (ret_valid[3]),
        .simd3_ret_slot   (ret_slot[3]),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------
    // Error count
    // ------------------------------------------------------------------
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR t=%0.3f ns: %s", $realtime, message);
        end
    endtask

    // ------------------------------------------------------------------
    // Reset progress
    // ------------------------------------------------------------------
    int  core_edges_in_reset = 0;
    int  csr_edges_in_reset  = 0;
    int  core_cycle          = 0;
    bit  core_checked        = 1'b0;
    bit  csr_checked         = 1'b0;

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        if (!core_rst_n) begin
            core_edges_in_reset <= core_edges_in_reset + 1;
        end
        if (!core_rst_n && core_edges_in_reset + 1 >= CORE_RESET_EDGES) begin
            core_checked <= 1'b1;
        end
    end

    always @(posedge csr_clk) begin
        if (!csr_rst_n) begin
            csr_edges_in_reset <= csr_edges_in_reset + 1;
        end
        if (!csr_rst_n && csr_edges_in_reset + 1 >= CSR_RESET_EDGES) begin
            csr_checked <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Control outputs, sampled mid-cycle
    // ------------------------------------------------------------------
    int core_samples = 0;
    int csr_samples  = 0;

    always @(negedge core_clk) begin
        if (core_checked) begin
            core_samples++;
            if ($isunknown(disp_ready)) begin
                fail($sformatf("disp_ready is %b", disp_ready));
            end
            for (int simd = 0; simd < 4; simd++) begin
                if ($isunknown(lnc_valid[simd])) begin
                    fail($sformatf("simd%0d_lnc_valid is %b", simd, lnc_valid[simd]));
                end
                if ($isunknown(vrf_valid[simd])) begin
                    fail($sformatf("simd%0d_vrf_valid is %b", simd, vrf_valid[simd]));
                end
                if ($isunknown(vrf_last[simd])) begin
                    fail($sformatf("simd%0d_vrf_last is %b", simd, vrf_last[simd]));
                end

                // Data under a valid
                if (lnc_valid[simd] === 1'b1 && $isunknown(lnc_data[simd])) begin
                    fail($sformatf("simd%0d_lnc_data is unknown under lnc_valid", simd));
                end
                if (vrf_valid[simd] === 1'b1
                    && $isunknown({vrf_slot[simd], vrf_addr[simd], vrf_data[simd]})) begin
                    fail($sformatf("simd%0d_vrf row is unknown under vrf_valid", simd));
                end
            end
        end
    end

    always @(negedge csr_clk) begin
        if (csr_checked) begin
            csr_samples++;
            if ($isunknown(csr_ack)) begin
                fail($sformatf("csr_ack is %b", csr_ack));
            end
        end
    end

    // ------------------------------------------------------------------
    // SIMD responders
    // ------------------------------------------------------------------
    // Each row's credit comes back in the next cycle, and each wave
    // retires RETIRE_DELAY cycles after its last row.
    int launches = 0;
    int rows     = 0;
    int retires  = 0;

    for (genvar simd = 0; simd < 4; simd++) begin : g_simd
        int retire_slot [$];
        int retire_due  [$];
        bit row_seen = 1'b0;

        always @(posedge core_clk) begin
            row_seen <= vrf_valid[simd] === 1'b1;
            if (lnc_valid[simd] === 1'b1) begin
                launches++;
                $display("launch on SIMD %0d: slot %0d, wave %0d of %0d, segments %0d at %0d",
                         simd, lnc_data[simd][4:0], lnc_data[simd][9:5], lnc_data[simd][15:10],
                         lnc_data[simd][28:22], lnc_data[simd][21:16]);
            end
            if (vrf_valid[simd] === 1'b1) begin
                rows++;
                if (vrf_last[simd] === 1'b1) begin
                    retire_slot.push_back(int'(vrf_slot[simd]));
                    retire_due.push_back(core_cycle + RETIRE_DELAY);
                end
            end
        end

        always @(negedge core_clk) begin
            vrf_credit[simd] = core_rst_n && row_seen;
            ret_valid[simd]  = 1'b0;
            ret_slot[simd]   = '0;
            if (retire_due.size() > 0 && core_cycle >= retire_due[0]) begin
                ret_valid[simd] = 1'b1;
                ret_slot[simd]  = 5'(retire_slot.pop_front());
                void'(retire_due.pop_front());
                retires++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------
    task automatic csr_access(input logic write, input logic [4:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
        int waited = 0;
        @(negedge csr_clk);
        while (csr_ack !== 1'b0) begin
            @(negedge csr_clk);
        end
        csr_req   = 1'b1;
        csr_we    = write;
        csr_addr  = address;
        csr_wdata = data;
        do begin
            @(negedge csr_clk);
            waited++;
        end while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT);
        if (csr_ack !== 1'b1) begin
            fail($sformatf("no csr_ack for address 0x%02h", address));
        end
        read_data = csr_rdata;
        if (!write && $isunknown(read_data)) begin
            fail($sformatf("csr_rdata of address 0x%02h is %h", address, read_data));
        end
        csr_req = 1'b0;
    endtask

    task automatic csr_write(input logic [4:0] address, input logic [31:0] data);
        logic [31:0] unused;
        csr_access(1'b1, address, data, unused);
    endtask

    task automatic csr_expect(input logic [4:0] address, input logic [31:0] expected,
                              input string name);
        logic [31:0] data;
        csr_access(1'b0, address, 32'h0, data);
        if (data !== expected) begin
            fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
        end
    endtask

    // ------------------------------------------------------------------
    // Dispatch port
    // ------------------------------------------------------------------
    task automatic dispatch(input logic [5:0] index, input logic [31:0] wg_id,
                            input logic [15:0] number);
        int waited = 0;
        @(negedge core_clk);
        disp_valid = 1'b1;
        disp_data  = '0;
        disp_data[5:0]   = index;
        disp_data[47:16] = wg_id;
        disp_data[63:48] = number;
        do begin
            @(posedge core_clk);
            waited++;
        end while (disp_ready !== 1'b1 && waited < ACK_TIMEOUT);
        if (disp_ready !== 1'b1) begin
            fail("dispatch not accepted");
        end
        @(negedge core_clk);
        disp_valid = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------
    logic [255:0] descriptor;

    initial begin
        core_rst_n = 1'b0;
        csr_rst_n  = 1'b0;
        scan_en    = 1'b0;
        scan_in    = '0;
        disp_valid = 1'b0;
        disp_data  = '0;
        csr_req    = 1'b0;
        csr_we     = 1'b0;
        csr_addr   = '0;
        csr_wdata  = '0;
        vrf_credit = '0;
        ret_valid  = '0;
        ret_slot   = '0;

        // Both resets, released on falling edges
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge csr_clk);
        csr_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);

        // Register write and read
        csr_expect(REG_ID, ID_VALUE, "ID");
        csr_write(REG_CTRL, 32'h1);
        csr_expect(REG_CTRL, 32'h1, "CTRL");

        // One descriptor
        descriptor = '0;
        descriptor[47:0]    = 48'h0000_4000_1000;
        descriptor[59:48]   = 12'h0a5;
        descriptor[69:64]   = 6'(WAVES);
        descriptor[78:72]   = 7'(SEGMENTS);
        descriptor[88:80]   = 9'(GRANULES);
        descriptor[99:96]   = 4'd5;
        descriptor[103:100] = 4'd0;
        csr_write(REG_DESC_INDEX, 32'(DESC_INDEX));
        for (int word = 0; word < 8; word++) begin
            csr_write(REG_DESC_DATA + 5'(word), descriptor[32 * word +: 32]);
        end
        csr_write(REG_DESC_COMMIT, 32'h0);

        // One dispatch, then its waves drain and retire
        dispatch(DESC_INDEX, 32'h0000_1234, 16'h0007);
        wait (retires == WAVES || core_cycle > WATCHDOG_CYCLES);
        repeat (40) @(posedge core_clk);
        csr_expect(REG_STATUS, 32'h0, "STATUS after the last retire");
        csr_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT");
        repeat (8) @(posedge core_clk);

        // Results
        if (launches != WAVES) begin
            fail($sformatf("%0d launches, expected %0d", launches, WAVES));
        end
        if (rows != ROWS) begin
            fail($sformatf("%0d register-file rows, expected %0d", rows, ROWS));
        end
        $display("checked %0d core_clk and %0d csr_clk cycles, %0d launches, %0d rows, %0d retires",
                 core_samples, csr_samples, launches, rows, retires);
        if (errors == 0) begin
            $display("XCHECK PASS");
            $finish;
        end
        $display("XCHECK FAIL: %0d errors", errors);
        $fatal(1);
    end

    // ------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------
    initial begin
        #(CORE_PERIOD * (WATCHDOG_CYCLES + 1000));
        $display("ERROR: watchdog expired at cycle %0d", core_cycle);
        $display("XCHECK FAIL: watchdog, %0d errors", errors);
        $fatal(1);
    end

endmodule
