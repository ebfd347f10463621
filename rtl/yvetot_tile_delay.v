// Plain register pipeline of fixed depth, without reset.
module yvetot_tile_delay #(
    parameter integer WIDTH = 1,
    parameter integer DEPTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    wire [WIDTH-1:0] tap [0:DEPTH];

    assign tap[0] = in;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : stage
            reg [WIDTH-1:0] data;

            always @(posedge clk)
                data <= tap[index];

            assign tap[index+1] = data;
        end
    endgenerate

    assign out = tap[DEPTH];

endmodule
