# dpd_lane_1200: the lane tile in the 1.2 GHz speed grade

kind = "block"
kit = "asap7"
cells = 56000

# clk_dsp at 1.2 GHz in func; scan shift at 100 MHz
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# 3% static drop per rail, 1.0% of it inside the tile
[limits]
ir_drop_pct = 1.0

# power and static drop at the slow corner of the targets
[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at the start utilization: cells with scan flops at 58% of the core,
# with the 2.16 um ring
[[goal]]
figure = "die_area_um2"
max = 4050.0
