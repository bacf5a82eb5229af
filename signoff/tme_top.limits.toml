kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["req_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "bench_mbist_cycles"
max = 3000

# Outline of two stacked banks at their 56% outline (128.67 um high) with a
# 10 um channel and the core margins, at 2:1.
[[goal]]
figure = "die_area_um2"
max = 154142
