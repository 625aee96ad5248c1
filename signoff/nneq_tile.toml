include = "signoff/nneq_tile.limits.toml"
design = "designs/nneq_tile.json"

[[mode]]
name = "func"
sdc = ["sdc/nneq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/nneq_tile_shift.sdc"]
