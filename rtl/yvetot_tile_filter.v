// FFE and Volterra multiplies, their sums and the four DFE hypotheses.
module yvetot_tile_filter (
    clk,
    coefficients,
    window,
    products,
    slicer_inputs
);

    `include "yvetot_config.vh"

    localparam integer HISTORY = FFE_TAPS - 1;
    localparam integer SLOTS = HISTORY + 3;
    localparam integer COEF_WIDTH = 9*FFE_TAPS + 28;
    localparam integer VOLTERRA_BASE = 9*FFE_TAPS;
    localparam integer DFE_BASE = 9*FFE_TAPS + 21;
    localparam integer FFE_ROWS = 3*FFE_TAPS;
    localparam integer VOLTERRA_ROWS = 12;                             // four digits per lag
    localparam integer ROWS = FFE_ROWS + VOLTERRA_ROWS + FFE_TAPS;   // one correction row per tap

    input  wire                  clk;
    input  wire [COEF_WIDTH-1:0] coefficients;    // tile copy
    input  wire [6*SLOTS-1:0]    window;          // stage A
    input  wire [71:0]           products;        // stage A+1
    output wire [12*19-1:0]      slicer_inputs;   // y[3i+j][h] in bits 19(4j+h)+18:19(4j+h), stage A+4

    function integer rows_after_levels(input integer rows, input integer levels);
        integer level;
        begin
            rows_after_levels = rows;
            for (level = 0; level < levels; level = level + 1)
                rows_after_levels = rows_after_levels - rows_after_levels / 3;
        end
    endfunction

    // Four counter levels after the digit select leave about as much logic for A+3 as for A+2.
    localparam integer PARTIAL_ROWS = rows_after_levels(ROWS, 4);

    // DFE TERMS

    reg  [6:0]  dfe;        // stage A+2, read with the multiplies
    wire [8:0]  single = {{2{dfe[6]}}, dfe};
    wire [8:0]  triple = single + {single[7:0], 1'b0};
    reg  [35:0] feedback;   // -b L(h) in bits 9h+8:9h, stage A+3

    always @(posedge clk)
        dfe <= coefficients[DFE_BASE +: 7];

    always @(posedge clk) begin
        feedback[8:0] <= triple;
        feedback[17:9] <= single;
        feedback[26:18] <= -single;
        feedback[35:27] <= -triple;
    end

    // STAGE A+1 MULTIPLIER DIGITS

    reg [9*SLOTS-1:0] sample_digits;

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : sample_code
            wire [8:0] digits;

            yvetot_tile_booth_encode #(
                .MULTIPLIER_WIDTH (6)
            ) encode (
                .multiplier (window[6*slot +: 6]),
                .digits     (digits)
            );

            // Encoding a stage early keeps the digit decode and its fanout out of the multiply stage.
            always @(posedge clk)
                sample_digits[9*slot +: 9] <= digits;
        end
    endgenerate

    genvar symbol;
    genvar tap;
    genvar lag;
    genvar hypothesis;
    generate
        for (symbol = 0; symbol < 3; symbol = symbol + 1) begin : symbol_lane

            // STAGE A+2 PARTIAL PRODUCTS

            wire [19*FFE_ROWS-1:0]      ffe_rows;
            wire [19*VOLTERRA_ROWS-1:0] volterra_rows;
            wire [19*FFE_TAPS-1:0]      ffe_corrections;
            wire [19*3-1:0]             volterra_corrections;
            wire [19*FFE_TAPS-1:0]      correction_rows;
            wire [19*PARTIAL_ROWS-1:0]  partial_next;
            reg  [19*PARTIAL_ROWS-1:0]  partial;

            for (tap = 0; tap < FFE_TAPS; tap = tap + 1) begin : ffe
                yvetot_tile_booth #(
                    .MULTIPLICAND_WIDTH (9),
                    .DIGITS             (3),
                    .WIDTH              (19)
                ) booth (
                    .multiplicand (coefficients[9*tap +: 9]),
                    .digits       (sample_digits[9*(HISTORY+symbol-tap) +: 9]),
                    .rows         (ffe_rows[57*tap +: 57]),
                    .correction   (ffe_corrections[19*tap +: 19])
                );
            end

            for (lag = 0; lag < 3; lag = lag + 1) begin : volterra
                wire [11:0] digits;

                yvetot_tile_booth_encode #(
                    .MULTIPLIER_WIDTH (8)
                ) encode (
                    .multiplier (products[8*(3*lag+symbol) +: 8]),
                    .digits     (digits)
                );

                yvetot_tile_booth #(
                    .MULTIPLICAND_WIDTH (7),
                    .DIGITS             (4),
                    .WIDTH              (19)
                ) booth (
                    .multiplicand (coefficients[VOLTERRA_BASE+7*lag +: 7]),
                    .digits       (digits),
                    .rows         (volterra_rows[76*lag +: 76]),
                    .correction   (volterra_corrections[19*lag +: 19])
                );
            end

            // The FFE corrections sit at bit 4 and the Volterra ones at bit 6, so pairs share a row.
            for (tap = 0; tap < FFE_TAPS; tap = tap + 1) begin : correction
                if (tap < 3) begin : shared
                    assign correction_rows[19*tap +: 19] = ffe_corrections[19*tap +: 19] | volterra_corrections[19*tap +: 19];
                end else begin : alone
                    assign correction_rows[19*tap +: 19] = ffe_corrections[19*tap +: 19];
                end
            end

            yvetot_tile_compress #(
                .WIDTH   (19),
                .ROWS    (ROWS),
                .OUTPUTS (PARTIAL_ROWS)
            ) partial_tree (
                .rows    ({correction_rows, volterra_rows, ffe_rows}),
                .reduced (partial_next)
            );

            always @(posedge clk)
                partial <= partial_next;

            // STAGE A+3 SUM AND CARRY

            wire [37:0] total_next;
            reg  [18:0] total_sum;
            reg  [18:0] total_carry;

            yvetot_tile_compress #(
                .WIDTH   (19),
                .ROWS    (PARTIAL_ROWS),
                .OUTPUTS (2)
            ) total_tree (
                .rows    (partial),
                .reduced (total_next)
            );

            always @(posedge clk) begin
                total_sum <= total_next[18:0];
                total_carry <= total_next[37:19];
            end

            // STAGE A+4 HYPOTHESES

            for (hypothesis = 0; hypothesis < 4; hypothesis = hypothesis + 1) begin : hypothesis_lane
                wire [8:0]  feedback_word = feedback[9*hypothesis +: 9];
                wire [18:0] feedback_row = {{7{feedback_word[8]}}, feedback_word, 3'b000};
                wire [37:0] pair;
                wire [18:0] sum;
                reg  [18:0] slicer_input;

                yvetot_tile_compress #(
                    .WIDTH   (19),
                    .ROWS    (3),
                    .OUTPUTS (2)
                ) feedback_counter (
                    .rows    ({feedback_row, total_carry, total_sum}),
                    .reduced (pair)
                );

                yvetot_tile_adder #(
                    .WIDTH (19)
                ) adder (
                    .first  (pair[18:0]),
                    .second (pair[37:19]),
                    .sum    (sum)
                );

                always @(posedge clk)
                    slicer_input <= sum;

                assign slicer_inputs[19*(4*symbol+hypothesis) +: 19] = slicer_input;
            end
        end
    endgenerate

endmodule
