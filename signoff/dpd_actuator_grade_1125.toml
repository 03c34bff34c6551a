# ---------------------------------------------------------------------------
# dpd_actuator_grade_1125.toml : top-level settings of the 1.125 GHz part
# ---------------------------------------------------------------------------

# The base top and its ECO share these. The settings of every grade stand
# in signoff/dpd_actuator_common.toml.

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# The constraints take the 1.125 GHz period of clk_dsp when no grade sets
# CLK_DSP_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/dpd_actuator/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_actuator/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# Scan and test ports take the partition rule, half of the period after the
# uncertainty on each side: (888.8 - 27) / 2 ps.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4309]
output_ns = [0.0, 0.4309]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Hardened tiles
# ---------------------------------------------------------------------------

[[macro]]
name = "dpd_lane"
lef  = "build/dpd_lane/views/dpd_lane.lef"
gds  = "build/dpd_lane/final.gds"
lib  = { slow = "build/dpd_lane/views/dpd_lane_SS.lib", typical = "build/dpd_lane/views/dpd_lane_TT.lib", fast = "build/dpd_lane/views/dpd_lane_FF.lib" }

# Each tile draws the power of its own whole run on the sustained workload
# at the power corner (8.857 mW at SS, runs/2026-12-24-spares), at its M6
# supply pins.
[power.macro_mw]
dpd_lane = 8.857
