include = "signoff/yvetot_tile.limits.toml"
design = "designs/yvetot_tile.json"

[vars]
work = "build/yvetot_tile"

[files]
synth = "$work/results/asap7/yvetot_tile/base/1_2_yosys.v"
odb = "$work/results/asap7/yvetot_tile/base/6_final.odb"
gds = "$work/results/asap7/yvetot_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yvetot_tile.sdc"]
vars = { tile_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/yvetot_tile.sdc"]
vars = { tile_mode = "shift" }

# The tile's own port budgets are derived in the design plan and written in its SDC; these
# entries are the floor that every pin budget there must meet. The driver is the lane buffer
# that drives every lane input from the neighbour's output pin; the other inputs take a BUFx2
# in the block, and the block's sign-off times them with it through the tile's views.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.2]
driver = "BUFx6f_ASAP7_75t_SL"
load_ff = 2.0

[[inserted]]
hold = { test_west_in = 0 }
ports = ["scan_west_in*", "scan_east_out*", "scan_east_in*", "scan_west_out*"]
stage = "layout"
reason = "scan flops and chain segments are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch ends every chain segment"
