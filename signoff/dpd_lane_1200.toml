# ---------------------------------------------------------------------------
# dpd_lane_1200.toml : sign-off configuration of the lane tile, 1.2 GHz grade
# ---------------------------------------------------------------------------

# The tile of the 1.2 GHz grade (make GRADE=1200): the frozen RTL in a
# layout of its own, with the 1.125 GHz tile's outline and pins. Its design
# file is designs/dpd_lane.json with the clk_dsp period of the grade, which
# make GRADE=1200 grade-designs writes.
include = "signoff/dpd_lane_1200.limits.toml"
design  = "build/dpd_lane_1200/design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# CLK_DSP_PERIOD_PS gives the constraints the grade's period of clk_dsp.
[[mode]]
name = "func"
sdc  = ["constraints/dpd_lane/func.sdc"]
vars = { CLK_DSP_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_lane/shift.sdc"]
vars = { CLK_DSP_PERIOD_PS = "833.3" }

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every tile port leaves or enters a register, and each side of a crossing
# gets half of the period after the uncertainty: (833.3 - 27) / 2 =
# 403.15 ps, held here to 403.1 ps.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4031]
output_ns = [0.0, 0.4031]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# In the shift mode the same rule gives (10000 - 27) / 2 ps.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.98]
output_ns = [0.0, 4.98]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/dpd_lane_1200/synth.v"
def   = "build/dpd_lane_1200/final.def"
gds   = "build/dpd_lane_1200/final.gds"

# ---------------------------------------------------------------------------
# Memories of the testbench's top
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"
