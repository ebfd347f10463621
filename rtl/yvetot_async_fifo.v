// Asynchronous FIFO of depth 4 with Gray-coded pointers.
module yvetot_async_fifo #(
    parameter integer WIDTH = 8
) (
    input  wire             write_clk,
    input  wire             write_clear,
    input  wire             push,
    input  wire [WIDTH-1:0] write_data,
    output wire             full,
    input  wire             read_clk,
    input  wire             read_clear,
    input  wire             pop,
    output wire [WIDTH-1:0] read_data,
    output wire             empty
);

    reg  [WIDTH-1:0] storage [0:3];
    reg  [2:0]       write_binary;
    reg  [2:0]       write_gray;
    reg  [2:0]       read_binary;
    reg  [2:0]       read_gray;
    wire [2:0]       write_gray_synced;   // in read_clk
    wire [2:0]       read_gray_synced;    // in write_clk
    wire [2:0]       write_binary_next;
    wire [2:0]       read_binary_next;
    wire             write_enable;
    wire             read_enable;

    // WRITE SIDE
    assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
    assign write_enable = push && !full;
    assign write_binary_next = write_binary + 3'd1;

    always @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= 3'd0;
            write_gray <= 3'd0;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always @(posedge write_clk) begin
        if (write_enable) begin
            storage[write_binary[1:0]] <= write_data;
        end
    end

    yvetot_sync #(
        .WIDTH(3)
    ) read_pointer_sync (
        .clk      (write_clk),
        .clear    (write_clear),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    // READ SIDE
    assign empty = read_gray == write_gray_synced;
    assign read_enable = pop && !empty;
    assign read_binary_next = read_binary + 3'd1;
    assign read_data = storage[read_binary[1:0]];

    always @(posedge read_clk) begin
        if (read_clear) begin
            read_binary <= 3'd0;
            read_gray <= 3'd0;
        end else if (read_enable) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    yvetot_sync #(
        .WIDTH(3)
    ) write_pointer_sync (
        .clk      (read_clk),
        .clear    (read_clear),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

endmodule
