# The views carry no driving cell, load, uncertainty or derate, because the top applies its own.
create_clock -name clk -period 903.5 [get_ports clk]
# The tile's own tree is built, so outputs are timed from its registers' real clock arrival.
set_propagated_clock [get_clocks clk]
