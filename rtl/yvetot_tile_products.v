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
                wire signed [5:0]  sample = samples[6*(2+cursor) +: 6];
                wire signed [5:0]  lagged = samples[6*(2+cursor-lag) +: 6];
                wire signed [11:0] product = sample * lagged;
                /* verilator lint_off UNUSEDSIGNAL */
                wire signed [11:0] biased = product + 12'sd4;
                /* verilator lint_on UNUSEDSIGNAL */
                wire               clamp = (sample == -6'sd32) && (lagged == -6'sd32);
                reg         [7:0]  saturated;

                // Only -32 times -32 rounds above 127, so the clamp is decoded from the samples.
                always @(posedge clk)
                    saturated <= clamp ? 8'h7F : biased[10:3];

                assign products[8*(3*lag+cursor) +: 8] = saturated;
            end
        end
    endgenerate

endmodule
