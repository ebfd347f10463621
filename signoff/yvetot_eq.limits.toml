kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9035
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["dec_data*", "dec_valid"]
modes = ["func"]
output_ns = [0.0, 0.380]
load_ff = 2.0

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["func"]
output_ns = [0.0, 1.25]
load_ff = 4.0

[[goal]]
figure = "bench_decisions_per_cycle"
min = 48

[[goal]]
figure = "bench_adapt_loop_cycles"
max = 66

[[goal]]
figure = "die_area_um2"
max = 138289
