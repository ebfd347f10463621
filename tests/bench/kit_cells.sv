// Behavioural models of the two kit cells the RTL instantiates, for the Verilator bench.
module BUFx4f_ASAP7_75t_L (
    output wire Y,
    input  wire A
);
    assign Y = A;
endmodule

module ICGx2_ASAP7_75t_R (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);
    logic enable_latch;

    always_latch
        if (!CLK) enable_latch = ENA || SE;

    assign GCLK = CLK && enable_latch;
endmodule
