// Sign-error partial gradients and the westward gradient chain.
module yvetot_tile_lms (
    clk,
    reset,
    valid,
    window,
    products,
    error_signs,
    hypotheses,
    grad_east_in,
    grad_west_out
);

    `include "yvetot_config.vh"

    localparam integer HISTORY = FFE_TAPS - 1;
    localparam integer SLOTS = HISTORY + 3;
    localparam integer GRAD_WIDTH = 12*FFE_TAPS + 51;
    localparam integer VOLTERRA_BASE = 12*FFE_TAPS;
    localparam integer DFE_BASE = 12*FFE_TAPS + 42;

    input  wire                  clk;
    input  wire                  reset;           // captured compute reset
    input  wire                  valid;           // stage A+10
    input  wire [6*SLOTS-1:0]    window;          // stage A+10
    input  wire [71:0]           products;        // stage A+10
    input  wire [2:0]            error_signs;     // stage A+10
    input  wire [5:0]            hypotheses;      // stage A+10
    input  wire [GRAD_WIDTH-1:0] grad_east_in;
    output wire [GRAD_WIDTH-1:0] grad_west_out;

    wire clear = reset | ~valid;

    // FFE TAPS

    genvar tap;
    genvar lag;
    genvar symbol;
    generate
        for (tap = 0; tap < FFE_TAPS; tap = tap + 1) begin : ffe
            wire signed [7:0]  term [0:2];
            reg  signed [7:0]  partial;
            reg         [11:0] chain;

            for (symbol = 0; symbol < 3; symbol = symbol + 1) begin : symbol_term
                wire        [5:0] sample = window[6*(HISTORY+symbol-tap) +: 6];
                wire signed [7:0] extended = {{2{sample[5]}}, sample};

                assign term[symbol] = error_signs[symbol] ? -extended : extended;
            end

            always @(posedge clk) begin
                if (clear)
                    partial <= 8'sd0;
                else
                    partial <= term[0] + term[1] + term[2];
            end

            always @(posedge clk) begin
                if (reset)
                    chain <= 12'd0;
                else
                    chain <= {{4{partial[7]}}, partial} + grad_east_in[12*tap +: 12];
            end

            assign grad_west_out[12*tap +: 12] = chain;
        end
    endgenerate

    // VOLTERRA LAGS

    generate
        for (lag = 0; lag < 3; lag = lag + 1) begin : volterra
            wire signed [9:0]  term [0:2];
            reg  signed [9:0]  partial;
            reg         [13:0] chain;

            for (symbol = 0; symbol < 3; symbol = symbol + 1) begin : symbol_term
                wire        [7:0] product = products[8*(3*lag+symbol) +: 8];
                wire signed [9:0] extended = {{2{product[7]}}, product};

                assign term[symbol] = error_signs[symbol] ? -extended : extended;
            end

            always @(posedge clk) begin
                if (clear)
                    partial <= 10'sd0;
                else
                    partial <= term[0] + term[1] + term[2];
            end

            always @(posedge clk) begin
                if (reset)
                    chain <= 14'd0;
                else
                    chain <= {{4{partial[9]}}, partial} + grad_east_in[VOLTERRA_BASE+14*lag +: 14];
            end

            assign grad_west_out[VOLTERRA_BASE+14*lag +: 14] = chain;
        end
    endgenerate

    // DFE TAP

    wire signed [4:0] dfe_term [0:2];
    reg  signed [4:0] dfe_partial;
    reg         [8:0] dfe_chain;

    generate
        for (symbol = 0; symbol < 3; symbol = symbol + 1) begin : dfe
            wire [1:0]        hypothesis = hypotheses[2*symbol +: 2];
            wire signed [4:0] level = {{3{hypothesis[1]}}, ~hypothesis[0], 1'b1};   // 3 - 2h

            assign dfe_term[symbol] = error_signs[symbol] ? -level : level;
        end
    endgenerate

    always @(posedge clk) begin
        if (clear)
            dfe_partial <= 5'sd0;
        else
            dfe_partial <= dfe_term[0] + dfe_term[1] + dfe_term[2];
    end

    always @(posedge clk) begin
        if (reset)
            dfe_chain <= 9'd0;
        else
            dfe_chain <= {{4{dfe_partial[4]}}, dfe_partial} + grad_east_in[DFE_BASE +: 9];
    end

    assign grad_west_out[DFE_BASE +: 9] = dfe_chain;

endmodule
