// Radix-4 Booth partial-product rows of a signed product, from encoded digits.
module yvetot_tile_booth #(
    parameter integer MULTIPLICAND_WIDTH = 9,
    parameter integer DIGITS = 3,
    parameter integer WIDTH = 19
) (
    input  wire [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  wire [3*DIGITS-1:0]           digits,        // {negative, two, one} per digit
    output wire [WIDTH*DIGITS-1:0]       rows,
    output wire [WIDTH-1:0]              correction     // +1 of the top digit
);

    localparam integer SPAN = MULTIPLICAND_WIDTH + 1;

    wire [SPAN-1:0] single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
    wire [SPAN-1:0] double = {multiplicand, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : digit_row
            wire             one = digits[3*digit];
            wire             two = digits[3*digit+1];
            wire             negative = digits[3*digit+2];
            wire [SPAN-1:0]  selected = ({SPAN{one}} & single) | ({SPAN{two}} & double);
            wire [SPAN-1:0]  inverted = selected ^ {SPAN{negative}};
            wire [WIDTH-1:0] extended = {{(WIDTH-SPAN){inverted[SPAN-1]}}, inverted};
            wire [WIDTH-1:0] shifted = extended << (2*digit);

            // The +1 that completes a negative digit sits in the empty low bits of the next row.
            if (digit == 0) begin : first
                assign rows[0 +: WIDTH] = shifted;
            end else begin : later
                wire [WIDTH-1:0] increment = {{(WIDTH-1){1'b0}}, digits[3*digit-1]} << (2*digit-2);

                assign rows[WIDTH*digit +: WIDTH] = shifted | increment;
            end
        end
    endgenerate

    assign correction = {{(WIDTH-1){1'b0}}, digits[3*DIGITS-1]} << (2*DIGITS-2);

endmodule
