// Shifts a stimulus through every scan chain with scan_en high and records the chain outputs.
`timescale 1ps / 1ps

module yvetot_scan_tb;

    localparam integer CHAINS = `SCAN_CHAINS;
    localparam integer CYCLES = `SCAN_CYCLES;
    localparam integer PERIOD = 5000;           // shift mode, both clocks

    reg               clock = 1'b0;
    reg  [CHAINS-1:0] chain_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] chain_out;
    reg  [CHAINS-1:0] stimulus [0:CYCLES-1];
    integer           cycle;
    integer           response;

    `include "scan_dut.vh"

    // The clock stays low for a period first, so every clock gate has taken its scan enable
    // before the first edge. The output is sampled and the next bit applied in the low phase,
    // after the lockup latches have opened.
    initial begin
        $readmemb("stimulus.txt", stimulus);
        response = $fopen("response.txt", "w");
        if (response == 0) begin
            $display("SCAN FAIL cannot open response.txt");
            $finish;
        end
        #(PERIOD);
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            clock = 1'b1;
            #(PERIOD / 2);
            clock = 1'b0;
            #(PERIOD / 4);
            $fwrite(response, "%b\n", chain_out);
            chain_in = stimulus[cycle];
            #(PERIOD / 4);
        end
        $fclose(response);
        $display("SCAN SHIFT DONE %0d cycles", CYCLES);
        $finish;
    end

endmodule
