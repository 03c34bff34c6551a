# dpd_lane_lp: the lane tile in the low-power revision of the 1.125 GHz part

kind = "block"
kit = "asap7"
cells = 56000

# clk_dsp at 1.125 GHz in func; scan shift at 100 MHz
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.8888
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

# power at SS on the sustained workload, at least 9% under the released tile's 8.857 mW
[[goal]]
figure = "power_mw"
max = 8.0
