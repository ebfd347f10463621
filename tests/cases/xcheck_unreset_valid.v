// Deliberately bad top for the four-state check: dec_valid comes from a flop that no reset reaches.
module yvetot_eq (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire [287:0] rx_data,
    input  wire         rx_valid,
    output wire [95:0]  dec_data,
    output reg          dec_valid,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [2:0]   hburst,
    input  wire [3:0]   hprot,
    input  wire         hmastlock,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);
    assign dec_data = 96'b0;
    assign hreadyout = 1'b1;
    assign hresp = 1'b0;
    assign hrdata = 32'b0;
    assign scan_out = scan_in;

    always @(posedge clk) dec_valid <= dec_valid ^ rx_valid;
endmodule
