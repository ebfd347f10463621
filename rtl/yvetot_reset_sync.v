// Compute reset, asserted as rst_n falls and released on the second clk edge after it rises.
module yvetot_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset
);

    // Both stages clear as rst_n falls, so the reset is asserted at once, and only these two
    // flops see the raw rst_n: everything that the reset drives, clock-gate enables included,
    // takes it from a clk register. Flops with an asynchronous clear have no scan twin, so
    // these two stay out of the scan chains.
    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    wire released = stage2;

    assign reset = test_mode ? !rst_n : !released;

endmodule
