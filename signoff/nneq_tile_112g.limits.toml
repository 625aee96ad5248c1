# nneq_tile_112g: the tile of the 112G speed grade, twelve instances in nneq_112g
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Drop-in outline: the release 1.2 tile, 49.788 x 94.500 um.
[[goal]]
figure = "die_area_um2"
max = 4705.0
