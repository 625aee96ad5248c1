# nneq_tile: the hardened tile, twelve instances in nneq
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
period_ns = 0.6776
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: the tile at 70% utilization, 53.406 x 100.980 um.
[[goal]]
figure = "die_area_um2"
max = 5393.0
