// Composition of two decision maps, the inner map applied first.
module yvetot_tile_compose (
    input  wire [7:0] outer,
    input  wire [7:0] inner,
    output wire [7:0] result
);

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : lookup
            wire [1:0] index = inner[2*entry +: 2];

            assign result[2*entry +: 2] = outer[2*index +: 2];
        end
    endgenerate

endmodule
