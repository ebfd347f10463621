// Build configuration shared by the tile and the top.

localparam integer FFE_TAPS = 8;   // allowed 5 to 9
