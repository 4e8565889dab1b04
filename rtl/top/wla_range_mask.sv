// ======================================================================
// wla_range_mask.sv
// Granule mask from base up to limit
// ======================================================================
module wla_range_mask (
    input  logic [7:0]   base,
    input  logic [8:0]   limit,
    output logic [255:0] mask
);

    logic [15:0] after_base_row;
    logic [15:0] on_base_row;
    logic [15:0] from_base_column;
    logic [15:0] before_limit_row;
    logic [15:0] on_limit_row;
    logic [15:0] before_limit_column;

    // Granule i is row i[7:4], column i[3:0]. The mask is base <= i < limit.
    always_comb begin
        for (int row = 0; row < 16; row++) begin
            after_base_row[row]   = base[7:4] < 4'(row);
            on_base_row[row]      = base[7:4] == 4'(row);
            before_limit_row[row] = limit[8] || limit[7:4] > 4'(row);
            on_limit_row[row]     = !limit[8] && limit[7:4] == 4'(row);
        end

        for (int column = 0; column < 16; column++) begin
            from_base_column[column]    = base[3:0] <= 4'(column);
            before_limit_column[column] = limit[3:0] > 4'(column);
        end

        for (int row = 0; row < 16; row++) begin
            for (int column = 0; column < 16; column++) begin
                mask[16 * row + column] = (after_base_row[row] | (on_base_row[row] & from_base_column[column]))
                                        & (before_limit_row[row] | (on_limit_row[row] & before_limit_column[column]));
            end
        end
    end

endmodule
