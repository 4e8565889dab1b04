// ======================================================================
// wla_tb_csr.sv
// Register-port driver and handshake checker
// ======================================================================
`timescale 1ns / 1ps

module wla_tb_csr (
    input  logic        clk,
    input  logic        rst_n,
    output logic        req,
    output logic        we,
    output logic [4:0]  addr,
    output logic [31:0] wdata,
    input  logic        ack,
    input  logic [31:0] rdata,
    output int          errors
);

    localparam int ACK_TIMEOUT = 400;

    int   edges_in_reset;
    int   edges_since_release;
    logic acked;
    logic req_seen;
    logic [31:0] held_rdata;

    initial begin
        req    = 1'b0;
        we     = 1'b0;
        addr   = '0;
        wdata  = '0;
        errors = 0;
        acked  = 1'b0;
        req_seen = 1'b0;
        edges_in_reset = 0;
        edges_since_release = 0;
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR csr t=%0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------
    // Handshake rules
    // ------------------------------------------------------------------

    // Registers take a reset at the first edge after it is asserted, so the
    // port is judged from the second edge on.
    always @(posedge clk) begin
        if (!rst_n) begin
            edges_since_release <= 0;
            edges_in_reset <= edges_in_reset + 1;
            if (edges_in_reset >= 1 && ack) begin
                fail("csr_ack high while csr_rst_n is low");
            end
            acked <= 1'b0;
            req_seen <= 1'b0;
        end else begin
            edges_in_reset <= 0;
            if (edges_since_release < 8) begin
                edges_since_release <= edges_since_release + 1;
            end
            if (edges_since_release < 2 && ack) begin
                fail("csr_ack high while the register port is in reset");
            end
            if (ack && !acked && !req_seen && edges_since_release >= 2) begin
                fail("csr_ack rose without csr_req");
            end
            if (!ack && acked && req_seen) begin
                fail("csr_ack fell before csr_req fell");
            end
            if (ack && acked && !we && rdata !== held_rdata) begin
                fail("csr_rdata changed while csr_ack was high");
            end
            acked <= ack;
            req_seen <= req;
            held_rdata <= rdata;
        end
    end

    // ------------------------------------------------------------------
    // Accesses
    // ------------------------------------------------------------------

    // Inputs change on the falling edge. A register-port reset abandons the
    // access, so done returns 0.
    task automatic access(input logic write, input logic [4:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic done);
        int waited;
        done = 1'b0;
        read_data = '0;
        @(negedge clk);
        while (ack || !rst_n) begin
            @(negedge clk);
        end
        req   = 1'b1;
        we    = write;
        addr  = address;
        wdata = data;

        waited = 0;
        forever begin
            @(negedge clk);
            if (!rst_n) begin
                req = 1'b0;
                return;
            end
            if (ack) begin
                break;
            end
            waited++;
            if (waited == ACK_TIMEOUT) begin
                fail($sformatf("no csr_ack for address 0x%02h", address));
                req = 1'b0;
                return;
            end
        end
        read_data = rdata;
        req = 1'b0;
        done = 1'b1;
    endtask

    task automatic write(input logic [4:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic done;
        access(1'b1, address, data, unused, done);
        if (!done && rst_n) begin
            fail($sformatf("write to 0x%02h did not complete", address));
        end
    endtask

    task automatic read(input logic [4:0] address, output logic [31:0] data);
        logic done;
        access(1'b0, address, '0, data, done);
        if (!done && rst_n) begin
            fail($sformatf("read of 0x%02h did not complete", address));
        end
    endtask

    task automatic expect_read(input logic [4:0] address, input logic [31:0] mask,
                               input logic [31:0] expected, input string what);
        logic [31:0] data;
        read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", what, data, expected, mask));
        end
    endtask

endmodule
