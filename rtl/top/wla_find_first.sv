// ======================================================================
// wla_find_first.sv
// Lowest set bit of a vector, balanced tree
// ======================================================================
module wla_find_first #(
    parameter int WIDTH = 64
) (
    input  logic [WIDTH-1:0]         vector,
    output logic                     found,
    output logic [$clog2(WIDTH)-1:0] index
);

    localparam int BITS = $clog2(WIDTH);

    logic [WIDTH-1:0] valid;
    logic [BITS-1:0]  position [WIDTH];

    // Each level halves the nodes in place. Node n reads nodes 2n and 2n + 1,
    // which the same level has not overwritten yet.
    always_comb begin
        valid = vector;
        for (int leaf = 0; leaf < WIDTH; leaf++) begin
            position[leaf] = BITS'(leaf);
        end

        for (int level = 0; level < BITS; level++) begin
            for (int node = 0; node < (WIDTH >> (level + 1)); node++) begin
                position[node] = valid[2 * node] ? position[2 * node] : position[2 * node + 1];
                valid[node]    = valid[2 * node] | valid[2 * node + 1];
            end
        end

        found = valid[0];
        index = position[0];
    end

endmodule
