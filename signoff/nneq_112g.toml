# The 112G speed grade of the macro: release 1.2's design at 640 ps, with the same outline and pins
include = "signoff/nneq_112g.limits.toml"
design = "design.json"
patience = 4

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["sdc/nneq_112g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/nneq_112g_shift.sdc"]

# Power of the workload run at the grade's period. The run leaves the link monitor idle; with
# -D workload="test=workload +counting" the power and IR drop are those of the monitor counting.
[vars]
workload = "test=workload"

[power]
workload = "$workload +period_ns=0.640"

[files]
synth = "build/nneq_112g/synth.v"
def = "build/nneq_112g/final.def"
gds = "build/nneq_112g/final.gds"

# The hardened tile of the grade; its views come from the tile's own flow, and its sign-off run
# from signoff/nneq_tile_112g.toml.
[[macro]]
name = "nneq_tile"
lef = "build/nneq_tile_112g/views/nneq_tile.lef"
gds = "build/nneq_tile_112g/final.gds"
lib = { slow = "build/nneq_tile_112g/views/nneq_tile_ss.lib", typical = "build/nneq_tile_112g/views/nneq_tile_tt.lib", fast = "build/nneq_tile_112g/views/nneq_tile_ff.lib" }
report = "build/signoff/nneq_tile_112g/report.json"

# Chains 0 and 1 of the top are stitched in layout, and the RTL ties their outputs low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and chains 0 and 1 stitched after the first placement"

# Drivers, loads and the budgets of the ports that the locked limits leave open (sdc/nneq_112g_func.sdc)
[[timing.port]]
name = ["clk", "fab_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "fab_rst_n", "smp_*", "cfg_in_tdata*", "cfg_in_tvalid", "cfg_in_tlast", "cfg_out_tready", "scan_en", "scan_in*"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["fec_*", "cfg_in_tready", "cfg_out_tdata*", "cfg_out_tvalid", "cfg_out_tlast", "scan_out*"]
load_ff = 5

[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Crossings between clk and fab_clk
[[crossing]]
scheme = "synchroniser"
from = ["compute_ack", "compute_link[0]", "fabric_ack", "fabric_link[0]", "u_cmd_fifo.rd_gray", "u_cmd_fifo.wr_gray", "u_rsp_fifo.rd_gray", "u_rsp_fifo.wr_gray"]
reason = "reset request and acknowledge levels of the handshake between the domains, and the FIFOs' Gray-coded pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fabric_reset.u_sync.stage"]
modes = ["func"]
reason = "the asynchronous fabric reset enters only its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_compute_reset.u_sync.stage"]
modes = ["func"]
reason = "the asynchronous compute reset enters only its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.slot"]
to = ["u_regs.address", "u_regs.data", "u_regs.opcode", "u_regs.status"]
reason = "command FIFO words, written before the write pointer moves and read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_rsp_fifo.slot"]
to = ["u_cfg_tx.count", "u_cfg_tx.data_high", "u_cfg_tx.data_low", "u_cfg_tx.status_beat"]
reason = "response FIFO words, written before the write pointer moves and read only once the synchronized write pointer shows them"

