include = "signoff/output_channel.limits.toml"
design = "designs/output_channel.json"

[files]
synth = "build/flow/output_channel/results/asap7/output_channel/base/1_2_yosys.v"
odb = "build/flow/output_channel/results/asap7/output_channel/base/6_final.odb"
gds = "build/flow/output_channel/results/asap7/output_channel/base/6_final.gds"

# SRAM model with correct writes and the fault plusargs
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/output_channel/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/output_channel/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/output_channel/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/output_channel/capture.sdc"]

# PORTS
# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The partition's own budget: 35% of the period inside, 65% outside
[[timing.port]]
name = ["vin_*", "pix_rst", "cfg_*", "mbist_en", "mbist_op", "mbist_addr", "mbist_data"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["vout_*", "mbist_result_*"]
output_pct = [0.0, 65.0]

# Scan ports carry data only at the tester's clock, in shift and capture.
# In func and mbist their SDC bounds them by one tester period instead.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift", "capture"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# scan_en changes between the last shift and the capture pulse
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_pct = [0.0, 65.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched in the layout database after global placement; the RTL leaves the scan inputs unread and ties the scan outputs low"

# PARTITION BENCH
# Drives the partition's own ports: results after a reset, unused register
# addresses, the hold windows and the load order cannot be seen from the top.
[[extra_bench]]
top = "output_channel_tb"
files = ["model/pixel_math_pkg.sv", "model/status_model_pkg.sv", "model/splitter_model_pkg.sv", "tb/output_channel_tb.sv"]
plusargs = ["+test=video +seed=4", "+test=video +seed=7", "+test=video +seed=10", "+test=reset +seed=7", "+test=bist +sram_fault=2 +sram_fault_addr=77 +sram_fault_bit=100", "+test=bist +sram_fault=all +sram_fault_addr=21 +sram_fault_bit=3"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["vout_data[30]", "vout_data[31]", "vout_data[32]", "vout_data[33]", "vout_data[34]", "vout_data[35]", "vout_data[36]"]
reason = "bits 36 to 30 of the output word are zero in every format and link (interface specification, Pairing and output word)"
