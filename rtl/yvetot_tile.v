// Equalizer tile deciding three symbols of every beat.
module yvetot_tile (
    clk,
    sample_in,
    decision_out,
    hist_west_in,
    hist_east_out,
    wrap_east_in,
    wrap_west_out,
    prefix_west_in,
    prefix_east_out,
    suffix_east_in,
    suffix_west_out,
    grad_east_in,
    grad_west_out,
    coef_west_in,
    coef_east_out,
    ctrl_west_in,
    ctrl_east_out,
    test_west_in,
    test_east_out,
    scan_west_in,
    scan_east_out,
    scan_east_in,
    scan_west_out
);

    `include "yvetot_config.vh"

    localparam integer HISTORY = FFE_TAPS - 1;
    localparam integer ALIGN = 1 + (HISTORY + 2) / 3;   // stage A
    localparam integer SLOTS = HISTORY + 3;
    localparam integer COEF_WIDTH = 9*FFE_TAPS + 28;
    localparam integer GRAD_WIDTH = 12*FFE_TAPS + 51;

    input  wire                  clk;
    input  wire [17:0]           sample_in;
    output wire [5:0]            decision_out;
    input  wire [6*HISTORY-1:0]  hist_west_in;
    output wire [6*HISTORY-1:0]  hist_east_out;
    input  wire [6*HISTORY-1:0]  wrap_east_in;
    output wire [6*HISTORY-1:0]  wrap_west_out;
    input  wire [127:0]          prefix_west_in;
    output wire [127:0]          prefix_east_out;
    input  wire [119:0]          suffix_east_in;
    output wire [119:0]          suffix_west_out;
    input  wire [GRAD_WIDTH-1:0] grad_east_in;
    output wire [GRAD_WIDTH-1:0] grad_west_out;
    input  wire [COEF_WIDTH-1:0] coef_west_in;
    output wire [COEF_WIDTH-1:0] coef_east_out;
    input  wire [2:0]            ctrl_west_in;    // load, reset, valid
    output wire [2:0]            ctrl_east_out;
    input  wire                  test_west_in;    // scan_en
    output wire                  test_east_out;
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]           scan_west_in;    // stitched by the flow
    input  wire [15:0]           scan_east_in;
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]           scan_east_out;
    output wire [15:0]           scan_west_out;

    // FEEDTHROUGHS

    yvetot_lane_buffer #(.WIDTH(COEF_WIDTH)) coef_feedthrough (
        .in  (coef_west_in),
        .out (coef_east_out)
    );

    yvetot_lane_buffer #(.WIDTH(3)) ctrl_feedthrough (
        .in  (ctrl_west_in),
        .out (ctrl_east_out)
    );

    yvetot_lane_buffer #(.WIDTH(6*HISTORY)) wrap_feedthrough (
        .in  (wrap_east_in),
        .out (wrap_west_out)
    );

    yvetot_lane_buffer #(.WIDTH(1)) test_feedthrough (
        .in  (test_west_in),
        .out (test_east_out)
    );

    assign scan_east_out = 16'd0;
    assign scan_west_out = 16'd0;

    // CONTROL CAPTURE

    reg valid_captured;   // stage 2
    reg reset_captured;

    always @(posedge clk) begin
        valid_captured <= ctrl_west_in[0];
        reset_captured <= ctrl_west_in[1];
    end

    wire valid_resolve;
    wire valid_gradient;

    yvetot_tile_delay #(.WIDTH(1), .DEPTH(ALIGN+7)) valid_to_resolve (
        .clk (clk),
        .in  (valid_captured),
        .out (valid_resolve)
    );

    yvetot_tile_delay #(.WIDTH(1), .DEPTH(1)) valid_to_gradient (
        .clk (clk),
        .in  (valid_resolve),
        .out (valid_gradient)
    );

    // COEFFICIENT COPY

    wire                  coefficient_clk;
    reg  [COEF_WIDTH-1:0] coefficients;

    yvetot_clock_gate coefficient_gate (
        .clk         (clk),
        .enable      (ctrl_west_in[2]),
        .test_enable (test_west_in),
        .gated_clk   (coefficient_clk)
    );

    always @(posedge coefficient_clk)
        coefficients <= coef_west_in;

    // WINDOW

    wire [6*SLOTS-1:0] window_aligned;
    wire [6*SLOTS-1:0] window_gradient;

    yvetot_tile_window sample_window (
        .clk           (clk),
        .sample_in     (sample_in),
        .hist_west_in  (hist_west_in),
        .hist_east_out (hist_east_out),
        .window        (window_aligned)
    );

    yvetot_tile_delay #(.WIDTH(6*SLOTS), .DEPTH(10)) window_to_gradient (
        .clk (clk),
        .in  (window_aligned),
        .out (window_gradient)
    );

    // PRODUCTS

    wire [71:0] products_multiply;
    wire [71:0] products_gradient;

    yvetot_tile_products sample_products (
        .clk      (clk),
        .samples  (window_aligned[6*HISTORY+5:6*HISTORY-24]),
        .products (products_multiply)
    );

    yvetot_tile_delay #(.WIDTH(72), .DEPTH(9)) products_to_gradient (
        .clk (clk),
        .in  (products_multiply),
        .out (products_gradient)
    );

    // FILTER

    wire [227:0] slicer_inputs;

    yvetot_tile_filter filter (
        .clk           (clk),
        .coefficients  (coefficients),
        .window        (window_aligned),
        .products      (products_multiply),
        .slicer_inputs (slicer_inputs)
    );

    // SLICER

    wire [23:0] maps_sliced;
    wire [11:0] signs_sliced;
    wire [7:0]  tile_map;
    wire [23:0] maps_resolve;
    wire [11:0] signs_resolve;

    yvetot_tile_slicer slicer (
        .clk           (clk),
        .slicer_inputs (slicer_inputs),
        .maps          (maps_sliced),
        .signs         (signs_sliced),
        .tile_map      (tile_map)
    );

    yvetot_tile_delay #(.WIDTH(36), .DEPTH(4)) slicer_to_resolve (
        .clk (clk),
        .in  ({signs_sliced, maps_sliced}),
        .out ({signs_resolve, maps_resolve})
    );

    // NETWORKS

    wire [7:0] prefix;
    wire [7:0] suffix;

    yvetot_tile_networks networks (
        .clk             (clk),
        .tile_map        (tile_map),
        .prefix_west_in  (prefix_west_in),
        .prefix_east_out (prefix_east_out),
        .suffix_east_in  (suffix_east_in),
        .suffix_west_out (suffix_west_out),
        .prefix          (prefix),
        .suffix          (suffix)
    );

    // RESOLUTION

    wire [2:0] error_signs;
    wire [5:0] hypotheses;

    yvetot_tile_resolve resolve (
        .clk          (clk),
        .reset        (reset_captured),
        .valid        (valid_resolve),
        .prefix       (prefix),
        .suffix       (suffix),
        .maps         (maps_resolve),
        .signs        (signs_resolve),
        .decision_out (decision_out),
        .error_signs  (error_signs),
        .hypotheses   (hypotheses)
    );

    // GRADIENTS

    yvetot_tile_lms lms (
        .clk           (clk),
        .reset         (reset_captured),
        .valid         (valid_gradient),
        .window        (window_gradient),
        .products      (products_gradient),
        .error_signs   (error_signs),
        .hypotheses    (hypotheses),
        .grad_east_in  (grad_east_in),
        .grad_west_out (grad_west_out)
    );

endmodule
