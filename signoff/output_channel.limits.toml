kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["pix_clk"]
modes = ["func", "mbist"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.02525]

[[timing.clock]]
name = ["pix_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan capture: test_mode high, scan_en low, one pulse of the tester's clock
[[timing.clock]]
name = ["pix_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
optional = true

# Outline at RTL freeze: 133.812 x 133.92 um, the 52% utilization outline
[[goal]]
figure = "die_area_um2"
max = 17921
