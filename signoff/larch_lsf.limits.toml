kind = "block"
kit = "asap7"
cells = 12000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lk_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "st_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "fs_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "tst_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[goal]]
figure = "bench_edge_peak_pct"
min = 70

[[goal]]
figure = "bench_edge_px_per_kcycle"
min = 1400

[[goal]]
figure = "bench_pixel_latency_max"
max = 20

[[goal]]
figure = "bench_stall_hold_max"
max = 3

[[goal]]
figure = "bench_bist_cycles"
max = 40000

[[goal]]
figure = "die_area_um2"
max = 130010
