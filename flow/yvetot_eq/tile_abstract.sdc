# The views carry no driving cell, load, uncertainty or derate, because the top applies its own.
create_clock -name clk -period 903.5 [get_ports clk]
