include = "signoff/nneq.limits.toml"
design = "design.json"
patience = 4

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["sdc/nneq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/nneq_shift.sdc"]

[files]
synth = "build/nneq/synth.v"

# The hardened tile; its views come from the tile's own flow.
[[macro]]
name = "nneq_tile"

# Drivers, loads and the budgets of the ports that the locked limits leave open (sdc/nneq_func.sdc)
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
