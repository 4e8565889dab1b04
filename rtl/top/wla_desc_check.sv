// ======================================================================
// wla_desc_check.sv
// Kernel descriptor checks and register run size
// ======================================================================
module wla_desc_check (
    input  logic [5:0] waves,
    input  logic [6:0] segments,
    input  logic [8:0] granules,
    output logic [6:0] wave_segments,
    output logic [4:0] drop_cause
);

    logic [12:0] product;

    assign product = 13'(waves) * 13'(segments);

    // Only workgroups that pass the checks use the product, and theirs fits 7 bits
    assign wave_segments = product[6:0];

    assign drop_cause[0] = waves == 6'd0;
    assign drop_cause[1] = waves > 6'd32;
    assign drop_cause[2] = segments == 7'd0;
    assign drop_cause[3] = product > 13'd64;
    assign drop_cause[4] = granules > 9'd256;

endmodule
