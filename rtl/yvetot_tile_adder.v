// Kogge-Stone carry-propagate adder, modulo two to the width.
module yvetot_tile_adder #(
    parameter integer WIDTH = 19
) (
    input  wire [WIDTH-1:0] first,
    input  wire [WIDTH-1:0] second,
    output wire [WIDTH-1:0] sum
);

    localparam integer LEVELS = $clog2(WIDTH);

    // The prefix tree is written out because the tile's area-oriented mapping turned the
    // default adder into a slower carry chain, about 90 ps more at SS.

    /* verilator lint_off UNUSEDSIGNAL */
    wire [WIDTH-1:0] generated [0:LEVELS];
    wire [WIDTH-1:0] propagated [0:LEVELS];
    /* verilator lint_on UNUSEDSIGNAL */

    assign generated[0] = first & second;
    assign propagated[0] = first ^ second;

    // PREFIX LEVELS

    genvar level;
    genvar position;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
            localparam integer DISTANCE = 1 << level;

            for (position = 0; position < WIDTH; position = position + 1) begin : prefix_bit
                if (position < DISTANCE) begin : done
                    assign generated[level+1][position] = generated[level][position];
                    assign propagated[level+1][position] = propagated[level][position];
                end else begin : merge
                    assign generated[level+1][position] = generated[level][position]
                                                        | (propagated[level][position] & generated[level][position-DISTANCE]);
                    assign propagated[level+1][position] = propagated[level][position] & propagated[level][position-DISTANCE];
                end
            end
        end
    endgenerate

    assign sum = propagated[0] ^ {generated[LEVELS][WIDTH-2:0], 1'b0};

endmodule
