// Sample capture, history hop and window alignment of one tile.
module yvetot_tile_window (
    clk,
    sample_in,
    hist_west_in,
    hist_east_out,
    window
);

    `include "yvetot_config.vh"

    localparam integer HISTORY = FFE_TAPS - 1;
    localparam integer HOPS = (HISTORY + 2) / 3;   // west tiles reached, A - 1
    localparam integer SLOTS = HISTORY + 3;

    input  wire                 clk;
    input  wire [17:0]          sample_in;
    input  wire [6*HISTORY-1:0] hist_west_in;
    output wire [6*HISTORY-1:0] hist_east_out;
    output wire [6*SLOTS-1:0]   window;            // x[3i-H] .. x[3i+2] at stage A

    // FIRST REGISTERS

    reg [17:0]          own_samples;
    reg [6*HISTORY-1:0] west_samples;

    always @(posedge clk) begin
        own_samples <= sample_in;
        west_samples <= hist_west_in;
    end

    // The oldest group stops here, every other sample moves one tile east.
    assign hist_east_out = {own_samples, west_samples[6*HISTORY-1:18]};

    // ALIGNMENT

    wire [6*SLOTS-1:0] first = {own_samples, west_samples};

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : align
            localparam integer DISTANCE = (slot >= HISTORY) ? 0 : (HISTORY - slot + 2) / 3;

            if (DISTANCE == HOPS) begin : oldest
                assign window[6*slot +: 6] = first[6*slot +: 6];
            end else begin : delayed
                yvetot_tile_delay #(
                    .WIDTH (6),
                    .DEPTH (HOPS - DISTANCE)
                ) delay (
                    .clk (clk),
                    .in  (first[6*slot +: 6]),
                    .out (window[6*slot +: 6])
                );
            end
        end
    endgenerate

endmodule
