// Lane feedthrough of one LVT buffer per bit.
module yvetot_lane_buffer #(
    parameter integer WIDTH = 1
) (
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    genvar index;
    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : lane
            BUFx4f_ASAP7_75t_L buffer (
                .A (in[index]),
                .Y (out[index])
            );
        end
    endgenerate

endmodule
