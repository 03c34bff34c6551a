# dpd_actuator_4k: the top level of the deep-capture derivative, 4,096-sample capture in seven 256x128 SRAMs, over eight LP lane tiles

kind = "block"
kit = "asap7"
cells = 26000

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

# power and static drop at the slow corner of the targets; each 256x128 capture SRAM
# at 6 mW, the 3 mW of a 256x64 macro scaled by its word width
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 6.0

# eight samples per clock, sustained
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "throughput_gsps"
value = "bench_samples_per_cycle / period_ns"
min = 9.0

# outline at the start utilization: the top at 52% of its core over all its
# instances (eight tiles, seven 16.72 x 84 um SRAMs, its own cells at the
# floorplan), 2.4:1, with the 2.16 um ring
[[goal]]
figure = "die_area_um2"
max = 87200.0

# power at SS on the sustained workload: eight LP tiles 63.74 mW, SRAMs 42.9 mW,
# the top's own cells at most 9.0 mW
[[goal]]
figure = "power_mw"
max = 116.0
