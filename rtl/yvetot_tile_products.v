// Second-order sample products of the tile's three cursor samples.
module yvetot_tile_products (
    input  wire        clk,
    input  wire [29:0] samples,    // x[3i-4] .. x[3i], stage A
    output wire [71:0] products    // q[l][3i-2+j] in bits 8(3l+j)+7:8(3l+j), stage A+1
);

    genvar lag;
    genvar cursor;
    generate
        for (lag = 0; lag < 3; lag = lag + 1) begin : lag_row
            for (cursor = 0; cursor < 3; cursor = cursor + 1) begin : cursor_column
                wire [5:0]  sample = samples[6*(2+cursor) +: 6];
                wire [5:0]  lagged = samples[6*(2+cursor-lag) +: 6];
                wire [8:0]  digits;
                wire [32:0] booth_rows;
                wire [10:0] correction;
                wire [21:0] reduced;
                /* verilator lint_off UNUSEDSIGNAL */
                wire [10:0] biased;
                /* verilator lint_on UNUSEDSIGNAL */
                wire        clamp = (sample == 6'b100000) && (lagged == 6'b100000);
                reg  [6:0]  saturated;
                wire        sign;

                yvetot_tile_booth_encode #(
                    .MULTIPLIER_WIDTH (6)
                ) encode (
                    .multiplier (lagged),
                    .digits     (digits)
                );

                // Bits 10:3 of x * x' + 4 are the rounded product, so the rows stay 11 bits wide.
                yvetot_tile_booth #(
                    .MULTIPLICAND_WIDTH (6),
                    .DIGITS             (3),
                    .WIDTH              (11)
                ) booth (
                    .multiplicand (sample),
                    .digits       (digits),
                    .rows         (booth_rows),
                    .correction   (correction)
                );

                // The rounding half LSB (bit 2) shares a row with the top-digit correction (bit 4).
                yvetot_tile_compress #(
                    .WIDTH   (11),
                    .ROWS    (4),
                    .OUTPUTS (2)
                ) tree (
                    .rows    ({correction | 11'd4, booth_rows}),
                    .reduced (reduced)
                );

                yvetot_tile_adder #(
                    .WIDTH (11)
                ) adder (
                    .first  (reduced[10:0]),
                    .second (reduced[21:11]),
                    .sum    (biased)
                );

                // Only -32 times -32 rounds above 127, so the clamp is decoded from the samples.
                always @(posedge clk)
                    saturated <= clamp ? 7'h7F : biased[9:3];

                // A lag-0 product is a square and never negative, so its sign needs no flop.
                if (lag == 0) begin : square
                    assign sign = 1'b0;
                end else begin : signed_product
                    reg negative;

                    always @(posedge clk)
                        negative <= !clamp && biased[10];

                    assign sign = negative;
                end

                assign products[8*(3*lag+cursor) +: 8] = {sign, saturated};
            end
        end
    endgenerate

endmodule
