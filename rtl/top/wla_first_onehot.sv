// ======================================================================
// wla_first_onehot.sv
// Lowest set bit of a vector as one-hot
// ======================================================================
module wla_first_onehot #(
    parameter int WIDTH = 64
) (
    input  logic [WIDTH-1:0] vector,
    output logic [WIDTH-1:0] onehot
);

    logic [WIDTH-1:0] below;

    // Prefix OR in log2(WIDTH) steps, then each bit checks the bits below it
    always_comb begin
        below = vector;
        for (int step = 1; step < WIDTH; step = step * 2) begin
            below = below | (below << step);
        end
        onehot = vector & ~(below << 1);
    end

endmodule
