// Shifts a stimulus through every scan chain, captures once with scan_en low and unloads.
`timescale 1ps / 1ps

module yvetot_scan_tb;

    localparam integer CHAINS = `SCAN_CHAINS;
    localparam integer CYCLES = `SCAN_CYCLES;
    localparam integer UNLOAD = `SCAN_UNLOAD;
    localparam integer PERIOD = 5000;           // shift mode, both clocks

    reg               clock = 1'b0;
    reg               scan_enable = 1'b1;
    reg  [CHAINS-1:0] chain_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] chain_out;
    reg  [CHAINS-1:0] stimulus [0:CYCLES-1];
    integer           cycle;
    integer           response;
    integer           unload;
    integer           probe;

    `include "scan_dut.vh"
    `include "scan_probe.vh"

    // The clock stays low for a period first, so every clock gate has taken its scan enable
    // before the first edge. The output is sampled and the next bit applied in the low phase,
    // after the lockup latches have opened.
    //
    // The last CYCLES edges load the chains. scan_en falls with the last stimulus bit, so the
    // edge of cycle CYCLES is the only one taken with scan_en low, and rises again before the
    // next edge. The pins of every scan flop are recorded just before the capture edge and the
    // edge after it, and their clocks just after both.
    initial begin
        $readmemb("stimulus.txt", stimulus);
        response = $fopen("response.txt", "w");
        unload = $fopen("unload.txt", "w");
        probe = $fopen("probe.txt", "w");
        if (response == 0 || unload == 0 || probe == 0) begin
            $display("SCAN FAIL cannot open the output files");
            $finish;
        end
        #(PERIOD);
        for (cycle = 0; cycle < CYCLES + UNLOAD; cycle = cycle + 1) begin
            if (cycle == CYCLES || cycle == CYCLES + 1) begin
                $fwrite(probe, "pins %0d\n", cycle - CYCLES);
                probe_pins;
            end
            clock = 1'b1;
            #(PERIOD / 4);
            if (cycle == CYCLES || cycle == CYCLES + 1) begin
                $fwrite(probe, "clocks %0d\n", cycle - CYCLES);
                probe_clocks;
            end
            #(PERIOD / 4);
            clock = 1'b0;
            #(PERIOD / 4);
            if (cycle < CYCLES) begin
                $fwrite(response, "%b\n", chain_out);
                chain_in = stimulus[cycle];
            end else begin
                $fwrite(unload, "%b\n", chain_out);
                chain_in = {CHAINS{1'b0}};
            end
            scan_enable = cycle != CYCLES - 1;
            #(PERIOD / 4);
        end
        $fclose(response);
        $fclose(unload);
        $fclose(probe);
        $display("SCAN SHIFT DONE %0d cycles", CYCLES);
        $display("SCAN CAPTURE DONE %0d unload cycles", UNLOAD);
        $finish;
    end

endmodule
