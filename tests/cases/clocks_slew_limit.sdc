# A clock slew limit that the tile's tree does not meet
set_max_transition -clock_path 15 [get_clocks clk]
