// AHB-Lite subordinate that passes each transfer to the compute domain and waits for its answer.
module yvetot_ahb_port (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,
    input  wire        hold,
    output wire        command_push,
    output wire [42:0] command,          // write, word address, write data
    input  wire        command_full,
    output wire        response_pop,
    input  wire [32:0] response,         // error, read data
    input  wire        response_empty
);

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_PUSH  = 2'd1;
    localparam [1:0] STATE_WAIT  = 2'd2;
    localparam [1:0] STATE_ERROR = 2'd3;

    reg  [1:0]  state;
    reg         error;
    reg  [31:0] read_data;
    reg         write;
    reg  [9:0]  word_address;
    wire        start;
    wire        bad_size;

    // ADDRESS PHASE
    assign start = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
    assign bad_size = hsize != 3'b010 || haddr[1:0] != 2'b00;

    always @(posedge hclk) begin
        if (state == STATE_IDLE && start) begin
            write <= hwrite;
            word_address <= haddr[11:2];
        end
    end

    // FIFO ACCESS
    assign command_push = state == STATE_PUSH && !hold && !command_full;
    assign command = {write, word_address, hwdata};
    assign response_pop = state == STATE_WAIT && !hold && !response_empty;

    // DATA PHASE
    always @(posedge hclk) begin
        if (!hresetn) begin
            state <= STATE_IDLE;
            error <= 1'b0;
            read_data <= 32'd0;
        end else begin
            read_data <= 32'd0;
            case (state)
                STATE_IDLE: begin
                    if (start && (bad_size || hold)) begin
                        state <= STATE_ERROR;
                        error <= 1'b1;
                    end else if (start) begin
                        state <= STATE_PUSH;
                        error <= 1'b0;
                    end else begin
                        error <= 1'b0;
                    end
                end
                STATE_PUSH: begin
                    if (hold) begin
                        state <= STATE_ERROR;
                        error <= 1'b1;
                    end else if (!command_full) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (hold || (!response_empty && response[32])) begin
                        state <= STATE_ERROR;
                        error <= 1'b1;
                    end else if (!response_empty) begin
                        state <= STATE_IDLE;
                        read_data <= response[31:0];
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // The second ERROR cycle is an idle cycle with the error flag still set
    assign hreadyout = state == STATE_IDLE;
    assign hresp = error;
    assign hrdata = read_data;

endmodule
