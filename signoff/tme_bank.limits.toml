kind = "block"
kit = "asap7"
cells = 40000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 1.2 }

# Outline at 56% utilization of the frozen design's cells, taps and macros
# (10,756 um2) over the core, 1.2:1, with the 1.08 um core margin.
[[goal]]
figure = "die_area_um2"
max = 19813
