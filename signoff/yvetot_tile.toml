include = "signoff/yvetot_tile.limits.toml"
design = "designs/yvetot_tile.json"

[files]
synth = "build/yvetot_tile/results/asap7/yvetot_tile/base/1_2_yosys.v"
odb = "build/yvetot_tile/results/asap7/yvetot_tile/base/6_final.odb"
gds = "build/yvetot_tile/results/asap7/yvetot_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yvetot_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yvetot_tile.shift.sdc"]

[[inserted]]
hold = { test_west_in = 0 }
ports = ["scan_west_in*", "scan_east_out*", "scan_east_in*", "scan_west_out*"]
stage = "layout"
reason = "scan flops and chain segments are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch ends every chain segment"
