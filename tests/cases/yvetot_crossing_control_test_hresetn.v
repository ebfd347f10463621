// Crossing control whose test-mode copy of hresetn never asserts, a bad case for the bench's test_mode run.
module yvetot_crossing_control (
    input  wire clk,
    input  wire hclk,
    input  wire rst_n,
    input  wire hresetn,
    input  wire test_mode,
    input  wire compute_reset,
    output wire compute_hold,
    output wire compute_clear,
    output wire host_hold,
    output wire host_clear
);

    wire rst_n_host;
    wire compute_reset_host;
    wire hresetn_compute;
    wire host_reset_compute;
    wire compute_ack;
    wire host_ack;

    // RESET COPIES
    yvetot_sync #(
        .WIDTH(1)
    ) rst_n_sync (
        .clk      (hclk),
        .clear    (1'b0),
        .data_in  (rst_n),
        .data_out (rst_n_host)
    );

    yvetot_sync #(
        .WIDTH(1)
    ) hresetn_sync (
        .clk      (clk),
        .clear    (1'b0),
        .data_in  (hresetn),
        .data_out (hresetn_compute)
    );

    assign compute_reset_host = test_mode ? !rst_n : !rst_n_host;
    assign host_reset_compute = test_mode ? 1'b0 : !hresetn_compute;

    // HOLDS
    assign compute_hold = compute_reset || host_reset_compute;
    assign host_hold = !hresetn || compute_reset_host;

    // ACKNOWLEDGES
    yvetot_sync #(
        .WIDTH(1)
    ) compute_ack_sync (
        .clk      (clk),
        .clear    (1'b0),
        .data_in  (host_hold),
        .data_out (compute_ack)
    );

    yvetot_sync #(
        .WIDTH(1)
    ) host_ack_sync (
        .clk      (hclk),
        .clear    (1'b0),
        .data_in  (compute_hold),
        .data_out (host_ack)
    );

    // Pointers are cleared only while the other side holds too
    assign compute_clear = compute_hold && compute_ack;
    assign host_clear = host_hold && host_ack;

endmodule
