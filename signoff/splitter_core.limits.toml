kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["pix_clk"]
modes = ["func", "mbist"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.02525]

[[timing.clock]]
name = ["bus_clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pix_clk", "bus_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan capture: test_mode high, scan_en low, one pulse of the tester's clock
[[timing.clock]]
name = ["pix_clk", "bus_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
optional = true

[[timing.port]]
name = ["rx_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["tx*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["sts_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = ["fb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[goal]]
figure = "bench_min_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_over_line_cycles"
max = 28

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_spread_between_runs"
value = "bench_max_latency_over_line_cycles - bench_min_latency_over_line_cycles"
max = 0

[[goal]]
figure = "bench_max_mbist_cycles"
max = 2999

# Outline at RTL freeze: 577.476 x 330.48 um, partitions at 52% and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 190845
