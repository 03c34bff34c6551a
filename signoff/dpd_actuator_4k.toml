# ---------------------------------------------------------------------------
# dpd_actuator_4k.toml : sign-off configuration of the deep-capture top
# ---------------------------------------------------------------------------

# The top of the deep-capture derivative (make GRADE=4k) over eight
# low-power tiles as released: the patched RTL with the derivative's
# capture of 4,096 samples in seven 256x128 SRAMs, in a layout of its own
# with a new outline, pin places, bump map and grid. Its design file is
# the derivative's copy, which make GRADE=4k grade-designs writes.
include = ["signoff/dpd_actuator_4k.limits.toml", "signoff/dpd_actuator_4k_bumps.toml",
           "signoff/dpd_actuator_common.toml"]
design  = "build/dpd_actuator_4k/design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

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
# uncertainty on each side: (888.8 - 27) / 2 = 430.9 ps.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4309]
output_ns = [0.0, 0.4309]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Hardened tiles and memories
# ---------------------------------------------------------------------------

# The low-power tile's views as released, and its own sign-off run for the
# levels check.
[[macro]]
name   = "dpd_lane"
lef    = "build/dpd_lane_lp/views/dpd_lane.lef"
gds    = "build/dpd_lane_lp/final.gds"
lib    = { slow = "build/dpd_lane_lp/views/dpd_lane_SS.lib", typical = "build/dpd_lane_lp/views/dpd_lane_TT.lib", fast = "build/dpd_lane_lp/views/dpd_lane_FF.lib" }
report = "build/signoff/dpd_lane_lp/report.json"

[[macro]]
name = "fakeram_256x128"

# Each tile draws the power of its own whole run on the sustained workload
# at the power corner (dpd_lane_lp in runs/signoff.csv), at its M6 supply
# pins.
[power.macro_mw]
dpd_lane = 7.9676

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/dpd_actuator_4k/synth.v"
def   = "build/dpd_actuator_4k/final.def"
gds   = "build/dpd_actuator_4k/final.gds"
