// DFE resolution against the carried decision of the last valid beat.
module yvetot_tile_resolve (
    input  wire        clk,
    input  wire        reset,         // captured compute reset
    input  wire        valid,         // stage A+9
    input  wire [7:0]  prefix,        // P, stage A+9
    input  wire [7:0]  suffix,        // S, stage A+9
    input  wire [23:0] maps,          // g per symbol, stage A+9
    input  wire [11:0] signs,         // stage A+9
    output reg  [5:0]  decision_out,  // Gray coded, stage A+10
    output reg  [2:0]  error_signs,   // resolved, stage A+10
    output reg  [5:0]  hypotheses     // resolved previous decision per symbol
);

    reg [1:0] carry;   // decision of symbol 47 of the last valid beat

    // RESOLUTION

    wire [1:0] entry = prefix[2*carry +: 2];
    wire [1:0] decision_0 = maps[2*entry +: 2];
    wire [1:0] decision_1 = maps[8+2*decision_0 +: 2];
    wire [1:0] decision_2 = maps[16+2*decision_1 +: 2];
    wire [1:0] next_carry = suffix[2*entry +: 2];

    wire [5:0] decisions = {decision_2, decision_1, decision_0};
    wire [5:0] gray = decisions ^ {1'b0, decision_2[1], 1'b0, decision_1[1], 1'b0, decision_0[1]};

    always @(posedge clk) begin
        if (reset) begin
            carry <= 2'd0;
            decision_out <= 6'd0;
        end else begin
            if (valid)
                carry <= next_carry;
            decision_out <= valid ? gray : 6'd0;
        end
    end

    // RESOLVED ERROR SIGNS

    wire [3:0] signs_0 = signs[3:0];
    wire [3:0] signs_1 = signs[7:4];
    wire [3:0] signs_2 = signs[11:8];

    always @(posedge clk) begin
        error_signs[0] <= signs_0[entry];
        error_signs[1] <= signs_1[decision_0];
        error_signs[2] <= signs_2[decision_1];
        hypotheses <= {decision_1, decision_0, entry};
    end

endmodule
