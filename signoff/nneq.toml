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
