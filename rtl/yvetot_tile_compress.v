// Carry-save reduction of equal-width rows by levels of 3:2 counters.
module yvetot_tile_compress #(
    parameter integer WIDTH = 19,
    parameter integer ROWS = 3,
    parameter integer OUTPUTS = 2
) (
    input  wire [WIDTH*ROWS-1:0]    rows,
    output wire [WIDTH*OUTPUTS-1:0] reduced
);

    // Each counter turns three rows into two, and no level goes below OUTPUTS rows.
    localparam integer COUNTERS = (ROWS - OUTPUTS < ROWS / 3) ? ROWS - OUTPUTS : ROWS / 3;
    localparam integer NEXT_ROWS = ROWS - COUNTERS;
    localparam integer PASSED = ROWS - 3*COUNTERS;

    genvar counter;
    generate
        if (ROWS == OUTPUTS) begin : finished
            assign reduced = rows;
        end else if (ROWS < OUTPUTS) begin : padded
            assign reduced = {{(WIDTH*(OUTPUTS-ROWS)){1'b0}}, rows};
        end else begin : level
            wire [WIDTH*NEXT_ROWS-1:0] next_rows;

            // COUNTERS

            for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : counter_row
                wire [WIDTH-1:0] first = rows[WIDTH*(3*counter) +: WIDTH];
                wire [WIDTH-1:0] second = rows[WIDTH*(3*counter+1) +: WIDTH];
                wire [WIDTH-1:0] third = rows[WIDTH*(3*counter+2) +: WIDTH];
                wire [WIDTH-2:0] majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                                          | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                          | (second[WIDTH-2:0] & third[WIDTH-2:0]);

                assign next_rows[WIDTH*(2*counter) +: WIDTH] = first ^ second ^ third;
                assign next_rows[WIDTH*(2*counter+1) +: WIDTH] = {majority, 1'b0};
            end

            // LEFTOVER ROWS

            if (PASSED > 0) begin : leftover
                assign next_rows[WIDTH*NEXT_ROWS-1 -: WIDTH*PASSED] = rows[WIDTH*ROWS-1 -: WIDTH*PASSED];
            end

            yvetot_tile_compress #(
                .WIDTH   (WIDTH),
                .ROWS    (NEXT_ROWS),
                .OUTPUTS (OUTPUTS)
            ) remaining (
                .rows    (next_rows),
                .reduced (reduced)
            );
        end
    endgenerate

endmodule
