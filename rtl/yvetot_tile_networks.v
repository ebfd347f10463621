// Eastward prefix and westward suffix networks of tile maps.
module yvetot_tile_networks (
    input  wire         clk,
    input  wire [7:0]   tile_map,          // F, stage A+5
    input  wire [127:0] prefix_west_in,
    output wire [127:0] prefix_east_out,
    input  wire [119:0] suffix_east_in,
    output wire [119:0] suffix_west_out,
    output wire [7:0]   prefix,            // P, stage A+9
    output wire [7:0]   suffix             // S, stage A+9
);

    // PREFIX LEVELS

    wire [7:0] prefix_next [1:4];
    reg  [7:0] prefix_level [1:4];

    yvetot_tile_compose prefix_compose_1 (
        .outer  (prefix_west_in[7:0]),
        .inner  (prefix_west_in[15:8]),
        .result (prefix_next[1])
    );

    yvetot_tile_compose prefix_compose_2 (
        .outer  (prefix_level[1]),
        .inner  (prefix_west_in[31:24]),
        .result (prefix_next[2])
    );

    yvetot_tile_compose prefix_compose_3 (
        .outer  (prefix_level[2]),
        .inner  (prefix_west_in[63:56]),
        .result (prefix_next[3])
    );

    yvetot_tile_compose prefix_compose_4 (
        .outer  (prefix_level[3]),
        .inner  (prefix_west_in[127:120]),
        .result (prefix_next[4])
    );

    always @(posedge clk) begin
        prefix_level[1] <= prefix_next[1];
        prefix_level[2] <= prefix_next[2];
        prefix_level[3] <= prefix_next[3];
        prefix_level[4] <= prefix_next[4];
    end

    assign prefix = prefix_level[4];

    // PREFIX LANES

    assign prefix_east_out[7:0] = tile_map;
    assign prefix_east_out[23:16] = prefix_level[1];
    assign prefix_east_out[39:32] = prefix_level[2];
    assign prefix_east_out[71:64] = prefix_level[3];

    yvetot_lane_buffer #(.WIDTH(8)) prefix_feedthrough_1 (
        .in  (prefix_west_in[7:0]),
        .out (prefix_east_out[15:8])
    );

    yvetot_lane_buffer #(.WIDTH(8)) prefix_feedthrough_2 (
        .in  (prefix_west_in[23:16]),
        .out (prefix_east_out[31:24])
    );

    yvetot_lane_buffer #(.WIDTH(24)) prefix_feedthrough_3 (
        .in  (prefix_west_in[55:32]),
        .out (prefix_east_out[63:40])
    );

    yvetot_lane_buffer #(.WIDTH(56)) prefix_feedthrough_4 (
        .in  (prefix_west_in[119:64]),
        .out (prefix_east_out[127:72])
    );

    // SUFFIX LEVELS

    wire [7:0] suffix_next [1:4];
    reg  [7:0] suffix_level [1:4];

    yvetot_tile_compose suffix_compose_1 (
        .outer  (suffix_east_in[7:0]),
        .inner  (tile_map),
        .result (suffix_next[1])
    );

    yvetot_tile_compose suffix_compose_2 (
        .outer  (suffix_east_in[23:16]),
        .inner  (suffix_level[1]),
        .result (suffix_next[2])
    );

    yvetot_tile_compose suffix_compose_3 (
        .outer  (suffix_east_in[55:48]),
        .inner  (suffix_level[2]),
        .result (suffix_next[3])
    );

    yvetot_tile_compose suffix_compose_4 (
        .outer  (suffix_east_in[119:112]),
        .inner  (suffix_level[3]),
        .result (suffix_next[4])
    );

    always @(posedge clk) begin
        suffix_level[1] <= suffix_next[1];
        suffix_level[2] <= suffix_next[2];
        suffix_level[3] <= suffix_next[3];
        suffix_level[4] <= suffix_next[4];
    end

    assign suffix = suffix_level[4];

    // SUFFIX LANES

    assign suffix_west_out[7:0] = tile_map;
    assign suffix_west_out[15:8] = suffix_level[1];
    assign suffix_west_out[31:24] = suffix_level[2];
    assign suffix_west_out[63:56] = suffix_level[3];

    yvetot_lane_buffer #(.WIDTH(8)) suffix_feedthrough_2 (
        .in  (suffix_east_in[15:8]),
        .out (suffix_west_out[23:16])
    );

    yvetot_lane_buffer #(.WIDTH(24)) suffix_feedthrough_3 (
        .in  (suffix_east_in[47:24]),
        .out (suffix_west_out[55:32])
    );

    yvetot_lane_buffer #(.WIDTH(56)) suffix_feedthrough_4 (
        .in  (suffix_east_in[111:56]),
        .out (suffix_west_out[119:64])
    );

endmodule
