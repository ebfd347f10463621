// Four-state start of yvetot_eq: every register begins at X and only the resets may clear it.
`timescale 1ns/1ps

module yvetot_xcheck_tb;
    localparam real CLK_PERIOD = 0.9035;
    localparam real HCLK_PERIOD = 2.5;

    reg          clk;
    reg          hclk;
    reg          rst_n;
    reg          hresetn;
    reg  [287:0] rx_data;
    reg          rx_valid;
    reg          hsel;
    reg  [11:0]  haddr;
    reg  [1:0]   htrans;
    reg          hwrite;
    reg  [31:0]  hwdata;
    wire [95:0]  dec_data;
    wire         dec_valid;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire [15:0]  scan_out;

    reg          checking;
    integer      errors;
    integer      cycles;
    integer      n;

    yvetot_eq dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .hclk      (hclk),
        .hresetn   (hresetn),
        .rx_data   (rx_data),
        .rx_valid  (rx_valid),
        .dec_data  (dec_data),
        .dec_valid (dec_valid),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (3'b010),
        .hburst    (3'b000),
        .hprot     (4'b0011),
        .hmastlock (1'b0),
        .hwdata    (hwdata),
        .hready    (hreadyout),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .hrdata    (hrdata),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (16'h0000),
        .scan_out  (scan_out)
    );

    // CLOCKS

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #0.4;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    // SAMPLES

    always @(negedge clk) begin
        rx_valid <= ($random & 7) != 0;
        for (n = 0; n < 9; n = n + 1) rx_data[32*n +: 32] <= $random;
    end

    // CHECKS

    task check_outputs;
        begin
            if (checking) begin
                if (^{dec_valid, hreadyout, hresp} === 1'bx) begin
                    $display("XCHECK FAIL at %0.3f ns: dec_valid %b hreadyout %b hresp %b", $realtime,
                             dec_valid, hreadyout, hresp);
                    errors = errors + 1;
                end
                if (dec_valid === 1'b1 && ^dec_data === 1'bx) begin
                    $display("XCHECK FAIL at %0.3f ns: dec_data %h with dec_valid high", $realtime, dec_data);
                    errors = errors + 1;
                end
            end
        end
    endtask

    always @(negedge clk) check_outputs;
    always @(negedge hclk) check_outputs;

    // RESETS AT THEIR MINIMUM LENGTHS, THEN ONE READ AND ONE WRITE

    initial begin
        checking = 1'b0;
        errors = 0;
        rst_n = 1'b0;
        hresetn = 1'b0;
        rx_valid = 1'b0;
        rx_data = 288'b0;
        hsel = 1'b0;
        haddr = 12'h000;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'h0;

        fork
            begin
                repeat (8) @(posedge hclk);
                @(negedge hclk) hresetn = 1'b1;
            end
            begin
                #(32 * CLK_PERIOD);
                @(negedge clk) rst_n = 1'b1;
            end
        join
        repeat (3) @(posedge clk);
        @(posedge hclk);
        checking = 1'b1;

        repeat (12) @(negedge hclk);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = 12'h000;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        cycles = 0;
        while (hreadyout !== 1'b1 && cycles < 40) begin
            @(negedge hclk);
            cycles = cycles + 1;
        end
        @(negedge hclk);
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        haddr = 12'h010;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'h0000_1234;
        repeat (24) @(negedge hclk);

        if (errors != 0) begin
            $display("XCHECK FAIL: %0d unknown outputs after the resets", errors);
            $finish;
        end
        $display("XCHECK PASS");
        $finish;
    end

endmodule
