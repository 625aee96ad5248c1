# The tile of the 112G speed grade: release 1.2's tile at 640 ps, in its own build folder
include = "signoff/nneq_tile_112g.limits.toml"
design = "designs/nneq_tile.json"

[[mode]]
name = "func"
sdc = ["sdc/nneq_tile_112g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/nneq_tile_112g_shift.sdc"]

[files]
synth = "build/nneq_tile_112g/synth.v"
def = "build/nneq_tile_112g/final.def"
gds = "build/nneq_tile_112g/final.gds"

# Scan flops and chains come in at layout, and the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Power of the top's workload run at the grade's period, taken at dut.u_tile0
[power]
workload = "test=workload +period_ns=0.640"

# Port budgets, from the top's timing across the spine (sdc/nneq_tile_112g_func.sdc)
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "win_data*", "win_bank", "wt_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["win_valid", "win_live"]
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["pre_map*"]
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["dec_state*"]
modes = ["func"]
input_ns = [0.0, 0.395]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["map_out*"]
modes = ["func"]
output_ns = [0.0, 0.48]
load_ff = 5

[[timing.port]]
name = ["llr_out*"]
modes = ["func"]
output_ns = [0.0, 0.30]
load_ff = 5

[[timing.port]]
name = ["scan_en"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.30]
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

