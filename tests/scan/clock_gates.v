// Clock gates of the ASAP7 kit, whose Liberty gives only a statetable.
module yvetot_scan_icg (CLK, ENA, SE, GCLK);
    input CLK, ENA, SE;
    output GCLK;

    reg enabled;

    always @(CLK or ENA or SE)
        if (!CLK) enabled = ENA | SE;

    assign GCLK = CLK & enabled;

endmodule

module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx2_ASAP7_75t_L (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx2p67DC_ASAP7_75t_L (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx3_ASAP7_75t_L (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx4_ASAP7_75t_L (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx4DC_ASAP7_75t_L (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx5_ASAP7_75t_L (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx5p33DC_ASAP7_75t_L (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx6p67DC_ASAP7_75t_L (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx8DC_ASAP7_75t_L (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule

module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx2_ASAP7_75t_R (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx2p67DC_ASAP7_75t_R (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx3_ASAP7_75t_R (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx4_ASAP7_75t_R (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx4DC_ASAP7_75t_R (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx5_ASAP7_75t_R (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx5p33DC_ASAP7_75t_R (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx6p67DC_ASAP7_75t_R (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx8DC_ASAP7_75t_R (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule

module ICGx1_ASAP7_75t_SL (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx2_ASAP7_75t_SL (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx2p67DC_ASAP7_75t_SL (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx3_ASAP7_75t_SL (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx4_ASAP7_75t_SL (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx4DC_ASAP7_75t_SL (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx5_ASAP7_75t_SL (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx5p33DC_ASAP7_75t_SL (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx6p67DC_ASAP7_75t_SL (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
module ICGx8DC_ASAP7_75t_SL (CLK, ENA, SE, GCLK); input CLK, ENA, SE; output GCLK; yvetot_scan_icg gate (CLK, ENA, SE, GCLK); endmodule
