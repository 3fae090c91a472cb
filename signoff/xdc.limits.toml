# Ballina-XDC, one flat level: the specification's targets
kind = "block"
kit = "asap7"

# planned size about 50,000 instances; ceiling at twice that
cells = 100000

# 3% at 1.25 x full-load power, judged at full-load power
[limits]
ir_drop_pct = 2.4

# M8 and M9 carry only the grid
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates, no power model
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress from the FEC decoder
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Egress to the packet buffer
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Reset and scan outputs in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every port against the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput with 48-byte fragments, from the saturation run
[[goal]]
figure = "bench_saturation_gbps"
min = 49.77

# Fragment in to line out, from the latency run
[[goal]]
figure = "bench_latency_cycles"
max = 32

# Outline at RTL freeze: the L sized for 52% starting utilization, as its bounding box
[[goal]]
figure = "die_area_um2"
max = 61300
