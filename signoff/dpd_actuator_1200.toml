# ---------------------------------------------------------------------------
# dpd_actuator_1200.toml : sign-off configuration of the top, 1.2 GHz grade
# ---------------------------------------------------------------------------

# The top of the 1.2 GHz grade (make GRADE=1200) over eight 1.2 GHz tiles:
# the frozen RTL with the STATE clear folded in (the patched copy of make
# eco-source), in a layout of its own with the 1.125 GHz top's outline,
# pins, SRAM places, bump map and grid. Its design file is the patched
# copy's with the clk_dsp period of the grade, which make GRADE=1200
# grade-designs writes.
include = ["signoff/dpd_actuator_1200.limits.toml", "signoff/dpd_actuator_bumps.toml",
           "signoff/dpd_actuator_common.toml"]
design  = "build/dpd_actuator_1200/design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# CLK_DSP_PERIOD_PS gives the constraints the grade's period of clk_dsp.
[[mode]]
name = "func"
sdc  = ["constraints/dpd_actuator/func.sdc"]
vars = { CLK_DSP_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_actuator/shift.sdc"]
vars = { CLK_DSP_PERIOD_PS = "833.3" }

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# Scan and test ports take the partition rule, half of the period after the
# uncertainty on each side: (833.3 - 27) / 2 = 403.15 ps, held here to
# 403.1 ps.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4031]
output_ns = [0.0, 0.4031]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Hardened tiles
# ---------------------------------------------------------------------------

# The 1.2 GHz tile's views, and its own sign-off run for the levels check.
[[macro]]
name   = "dpd_lane"
lef    = "build/dpd_lane_1200/views/dpd_lane.lef"
gds    = "build/dpd_lane_1200/final.gds"
lib    = { slow = "build/dpd_lane_1200/views/dpd_lane_SS.lib", typical = "build/dpd_lane_1200/views/dpd_lane_TT.lib", fast = "build/dpd_lane_1200/views/dpd_lane_FF.lib" }
report = "build/signoff/dpd_lane_1200/report.json"

# Each tile draws the power of its own whole run on the sustained workload
# at the power corner (9.483 mW at SS, runs/2026-12-24-grade-1200), at its
# M6 supply pins.
[power.macro_mw]
dpd_lane = 9.483

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/dpd_actuator_1200/synth.v"
def   = "build/dpd_actuator_1200/final.def"
gds   = "build/dpd_actuator_1200/final.gds"
