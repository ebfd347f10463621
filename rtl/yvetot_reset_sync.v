// Compute reset, asserted with rst_n and released two clk edges after it.
module yvetot_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset
);

    wire released;

    // Plain flops with no reset of their own, so they can be scanned
    yvetot_sync #(
        .WIDTH(1)
    ) synchronizer (
        .clk      (clk),
        .clear    (1'b0),
        .data_in  (rst_n),
        .data_out (released)
    );

    assign reset = test_mode ? !rst_n : !(rst_n && released);

endmodule
