# dpd_actuator_lp: the top level in the low-power revision of the 1.125 GHz part, over eight LP lane tiles

kind = "block"
kit = "asap7"
cells = 24000

# clk_dsp at 1.125 GHz, pclk at 100 MHz asynchronous; scan shift at 100 MHz
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# sample stream from the abutting interpolator
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tx_on"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sample stream to the DAC interface
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# APB3 from the adaptation processor
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# 3% static drop per rail, 2.0% of it from the bumps to the tile pins and top cells
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and static drop at the slow corner of the targets, capture SRAMs at 3 mW each
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x64 = 3.0

# eight samples per clock, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "throughput_gsps"
value = "bench_samples_per_cycle / period_ns"
min = 9.0

# outline at the start utilization: tiles at 58%, the top at 52% of its core
# over all its instances (eight tiles, seven SRAMs, its own cells at the
# floorplan), 2.4:1, with the 2.16 um ring
[[goal]]
figure = "die_area_um2"
max = 76900.0

# power at SS on the sustained workload with tiles and SRAMs, at least 7.6% under
# the released top's 101.8 mW
[[goal]]
figure = "power_mw"
max = 94.0
