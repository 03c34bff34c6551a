# ---------------------------------------------------------------------------
# dpd_lane.toml : sign-off configuration of the lane tile
# ---------------------------------------------------------------------------

include = "signoff/dpd_lane.limits.toml"
design  = "designs/dpd_lane.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpd_lane/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_lane/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every tile port leaves or enters a register, and each side of a crossing
# gets half of the period after the uncertainty: (888.8 - 27) / 2 ps.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4309]
output_ns = [0.0, 0.4309]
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
synth = "build/dpd_lane/synth.v"
def   = "build/dpd_lane/final.def"
gds   = "build/dpd_lane/final.gds"

# ---------------------------------------------------------------------------
# Memories of the testbench's top
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"
