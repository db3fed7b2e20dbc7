kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core clock, 1.2 GHz grade
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# feature stream
[[timing.port]]
name = "feat_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# weight stream
[[timing.port]]
name = "wgt_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# result stream
[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput: cycles per output tile scale with the lane count
[[goal]]
figure = "tile_cycles_times_lanes"
value = "bench_tile_cycles * bench_lanes"
max = 56000

# offset buffer read to interpolated sample
[[goal]]
figure = "bench_sample_latency"
max = 9
