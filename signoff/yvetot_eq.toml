include = "signoff/yvetot_eq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/yvetot_eq/1_synth.v"
odb = "build/yvetot_eq/6_final.odb"
gds = "build/yvetot_eq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yvetot_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yvetot_eq.shift.sdc"]

[[macro]]
name = "yvetot_tile"
lef = "build/yvetot_eq/tile/yvetot_tile.lef"
gds = "build/yvetot_tile/results/asap7/yvetot_tile/base/6_final.gds"
lib = { slow = "build/yvetot_eq/tile/yvetot_tile_slow.lib", typical = "build/yvetot_eq/tile/yvetot_tile_typical.lib", fast = "build/yvetot_eq/tile/yvetot_tile_fast.lib" }

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "the AHB-Lite subordinate serves single word transfers and needs no burst, protection or lock information"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch ends every chain segment"
