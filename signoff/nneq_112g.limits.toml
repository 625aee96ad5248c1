# nneq_112g: the equalizer macro of the 112G speed grade, for 112.5 Gb/s lanes
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 3.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_symbols_per_cycle"
min = 36.0

[[goal]]
figure = "bench_latency_cycles"
max = 15.0

# Drop-in outline: the release 1.2 top, 319.788 x 199.800 um.
[[goal]]
figure = "die_area_um2"
max = 63894.0
