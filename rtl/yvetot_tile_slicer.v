// Four-hypothesis slicer, error signs and the tile map.
module yvetot_tile_slicer (
    input  wire         clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [227:0] slicer_inputs,   // y[3i+j][h] in bits 19(4j+h)+18:19(4j+h), stage A+4
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [23:0]  maps,            // g per symbol, stage A+5
    output reg  [11:0]  signs,           // error sign per symbol and hypothesis
    output reg  [7:0]   tile_map         // F = g[3i+2] o g[3i+1] o g[3i]
);

    // SLICING

    wire [23:0] next_maps;
    wire [11:0] next_signs;

    genvar symbol;
    genvar hypothesis;
    generate
        for (symbol = 0; symbol < 3; symbol = symbol + 1) begin : symbol_lane
            for (hypothesis = 0; hypothesis < 4; hypothesis = hypothesis + 1) begin : hypothesis_lane
                wire [9:0] coarse = slicer_inputs[19*(4*symbol+hypothesis)+9 +: 10];
                reg  [2:0] band;

                // Every decision threshold and reference level of z = sat10(y >>> 4) is a
                // multiple of 32 inside the clamp range, so y >>> 9 alone gives both results.
                always @* begin
                    if ($signed(coarse) < -10'sd4)
                        band = 3'd0;
                    else if ($signed(coarse) > 10'sd3)
                        band = 3'd7;
                    else
                        band = {~coarse[2], coarse[1:0]};
                end

                assign next_maps[8*symbol+2*hypothesis +: 2] = band[2:1];
                assign next_signs[4*symbol+hypothesis] = ~band[0];
            end
        end
    endgenerate

    // TILE MAP

    wire [7:0] first_pair;
    wire [7:0] next_tile_map;

    yvetot_tile_compose compose_first (
        .outer  (next_maps[15:8]),
        .inner  (next_maps[7:0]),
        .result (first_pair)
    );

    yvetot_tile_compose compose_second (
        .outer  (next_maps[23:16]),
        .inner  (first_pair),
        .result (next_tile_map)
    );

    always @(posedge clk) begin
        maps <= next_maps;
        signs <= next_signs;
        tile_map <= next_tile_map;
    end

endmodule
