// Radix-4 Booth digits of a signed multiplier.
module yvetot_tile_booth_encode #(
    parameter integer MULTIPLIER_WIDTH = 6   // even
) (
    input  wire [MULTIPLIER_WIDTH-1:0]   multiplier,
    output wire [3*MULTIPLIER_WIDTH/2-1:0] digits     // {negative, two, one} per digit
);

    wire [MULTIPLIER_WIDTH:0] padded = {multiplier, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < MULTIPLIER_WIDTH/2; digit = digit + 1) begin : digit_code
            wire [2:0] group = padded[2*digit +: 3];

            assign digits[3*digit] = group[1] ^ group[0];
            assign digits[3*digit+1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
            assign digits[3*digit+2] = group[2] & ~(group[1] & group[0]);
        end
    endgenerate

endmodule
