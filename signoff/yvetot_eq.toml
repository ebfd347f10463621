include = "signoff/yvetot_eq.limits.toml"
design = "design.json"
patience = 4

[vars]
work = "build/yvetot_eq"

[files]
synth = "$work/1_synth.v"
odb = "$work/6_final.odb"
gds = "$work/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yvetot_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yvetot_eq.shift.sdc"]

[[macro]]
name = "yvetot_tile"
lef = "$work/tile/yvetot_tile.lef"
gds = "build/yvetot_tile/results/asap7/yvetot_tile/base/6_final.gds"
lib = { slow = "$work/tile/yvetot_tile_slow.lib", typical = "$work/tile/yvetot_tile_typical.lib", fast = "$work/tile/yvetot_tile_fast.lib" }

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
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite subordinate serves single word transfers and needs no burst, protection or lock information; NONSEQ and SEQ are served alike, and IDLE and BUSY alike, so only htrans[1] is read"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch ends every chain segment"

[[crossing]]
scheme = "synchroniser"
from = ["command_fifo.read_gray", "command_fifo.write_gray", "response_fifo.read_gray", "response_fifo.write_gray", "command_fifo.read_binary[2]", "command_fifo.write_binary[2]", "response_fifo.read_binary[2]", "response_fifo.write_binary[2]"]
reason = "Gray pointers of the command and response FIFOs; the top bit of each binary count equals the top Gray bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["crossing_control.compute_ack_sync.stage1", "crossing_control.hresetn_sync.stage1"]
reason = "hresetn is synchronous to hclk and reaches the compute domain only through these two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["compute_reset_sync.released", "crossing_control.hresetn_compute", "crossing_control.rst_n_host"]
reason = "each reset is released through a two-stage synchronizer in the domain it resets"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n clears both stages of the compute reset synchronizer and reaches hclk through the two-stage synchronizer of its copy there; every other register takes the compute reset from those stages"

[[crossing]]
scheme = "qualified"
from = ["command_fifo.storage", "response_fifo.storage"]
reason = "FIFO words, read only below the synchronized Gray write pointer of the other domain"

[[coverage.exclude]]
module = "yvetot_ahb_port"
text = ["end else if (!command_full) begin"]
reason = "the port stays in PUSH only with the command FIFO full, and that needs four commands in flight; the port holds one at a time, the register file pops a command in the cycle it pushes its response, and the reset handshake clears all four pointers together, so the FIFO shows at most one entry while the port is in PUSH. An unbounded proof (abc pdr) on a scratch model of the port, both FIFOs and the crossing control (1 to 8 clk edges per hclk period, resets at their minimum lengths), not kept in the repository, holds the state unreachable; a reset shorter than its minimum reaches it, and the host then waits until the next full reset"
