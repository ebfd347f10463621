// The kit ships Verilog for its RVT cells only, so the LVT buffer reuses the RVT model.
module BUFx4f_ASAP7_75t_L (Y, A);
    output Y;
    input A;

    BUFx4f_ASAP7_75t_R buffer (.Y(Y), .A(A));
endmodule
