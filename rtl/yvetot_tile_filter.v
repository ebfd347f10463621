// FFE and Volterra multiplies and the per-symbol filter sums.
module yvetot_tile_filter (
    clk,
    coefficients,
    window,
    products,
    filter_sum,
    feedback
);

    `include "yvetot_config.vh"

    localparam integer HISTORY = FFE_TAPS - 1;
    localparam integer SLOTS = HISTORY + 3;
    localparam integer COEF_WIDTH = 9*FFE_TAPS + 28;
    localparam integer TERMS = FFE_TAPS + 3;
    localparam integer VOLTERRA_BASE = 9*FFE_TAPS;
    localparam integer DFE_BASE = 9*FFE_TAPS + 21;

    input  wire                  clk;
    input  wire [COEF_WIDTH-1:0] coefficients;   // tile copy
    input  wire [6*SLOTS-1:0]    window;         // stage A+1
    input  wire [71:0]           products;       // stage A+1
    output wire [3*19-1:0]       filter_sum;     // f + w per symbol, stage A+3
    output wire [35:0]           feedback;       // -b L(h) in bits 9h+8:9h, stage A+3

    // STAGE A+2 MULTIPLIES

    genvar symbol;
    genvar tap;
    genvar lag;
    generate
        for (symbol = 0; symbol < 3; symbol = symbol + 1) begin : symbol_lane
            wire [15*TERMS-1:0] terms;

            for (tap = 0; tap < FFE_TAPS; tap = tap + 1) begin : ffe
                wire signed [8:0] coefficient = coefficients[9*tap +: 9];
                wire signed [5:0] sample = window[6*(HISTORY+symbol-tap) +: 6];
                reg  signed [14:0] product;

                always @(posedge clk)
                    product <= coefficient * sample;

                assign terms[15*tap +: 15] = product;
            end

            for (lag = 0; lag < 3; lag = lag + 1) begin : volterra
                wire signed [6:0] coefficient = coefficients[VOLTERRA_BASE+7*lag +: 7];
                wire signed [7:0] sample_product = products[8*(3*lag+symbol) +: 8];
                reg  signed [14:0] product;

                always @(posedge clk)
                    product <= coefficient * sample_product;

                assign terms[15*(FFE_TAPS+lag) +: 15] = product;
            end

            // STAGE A+3 SUMS

            reg signed [18:0] total;
            reg signed [18:0] sum;
            integer term;

            always @* begin
                total = 19'sd0;
                for (term = 0; term < TERMS; term = term + 1)
                    total = total + {{4{terms[15*term+14]}}, terms[15*term +: 15]};
            end

            always @(posedge clk)
                sum <= total;

            assign filter_sum[19*symbol +: 19] = sum;
        end
    endgenerate

    // DFE TERMS

    wire signed [6:0] dfe = coefficients[DFE_BASE +: 7];
    reg  signed [6:0] single;
    reg  signed [8:0] triple;
    reg         [35:0] feedback_words;

    always @(posedge clk) begin
        single <= dfe;
        triple <= 9'sd3 * dfe;
    end

    // The negations are taken here to keep them out of the slicer stage.
    always @(posedge clk) begin
        feedback_words[8:0] <= triple;
        feedback_words[17:9] <= {{2{single[6]}}, single};
        feedback_words[26:18] <= -{{2{single[6]}}, single};
        feedback_words[35:27] <= -triple;
    end

    assign feedback = feedback_words;

endmodule
