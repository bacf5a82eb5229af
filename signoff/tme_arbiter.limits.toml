kind = "block"
kit = "asap7"
cells = 38000

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at 62% utilization of the frozen design's cells and taps
# (4,059 um2) over a square core, with the 1.08 um core margin.
[[goal]]
figure = "die_area_um2"
max = 6900
