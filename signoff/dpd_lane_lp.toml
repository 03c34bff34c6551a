# ---------------------------------------------------------------------------
# dpd_lane_lp.toml : sign-off configuration of the low-power lane tile
# ---------------------------------------------------------------------------

# The tile of the low-power revision of the 1.125 GHz part (make GRADE=lp),
# with the released tile's function, clock, outline and pins.

include = "signoff/dpd_lane_lp.limits.toml"
design  = "designs/dpd_lane.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# Both modes raise the minimum input delays to what the launching side
# gives (constraints/dpd_lane/port_hold_lp.sdc).
[[mode]]
name = "func"
sdc  = ["constraints/dpd_lane/func.sdc"]
vars = { FLOW_PORT_HOLD_BUDGETS = "constraints/dpd_lane/port_hold_lp.sdc" }

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_lane/shift.sdc"]
vars = { FLOW_PORT_HOLD_BUDGETS = "constraints/dpd_lane/port_hold_lp.sdc" }

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The minimum input delays of port_hold_lp.sdc, measured flat at FF on the
# released layouts less 15 ps (scripts/port_hold_budgets.sh). The first
# entry that matches a port binds it, so these stand ahead of "*".
[[timing.port]]
name      = "adv_in"
modes     = ["func"]
input_ns  = [0.041, 0.4309]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "coef_in[*]"
modes     = ["func"]
input_ns  = [0.034, 0.4309]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "nb_lag_in[*]"
modes     = ["func"]
input_ns  = [0.022, 0.4309]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "nb_lead_in[*]"
modes     = ["func"]
input_ns  = [0.064, 0.4309]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "x_in[*]"
modes     = ["func"]
input_ns  = [0.037, 0.4309]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "adv_in"
modes     = ["shift"]
input_ns  = [0.041, 4.98]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "coef_in[*]"
modes     = ["shift"]
input_ns  = [0.034, 4.98]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "nb_lag_in[*]"
modes     = ["shift"]
input_ns  = [0.022, 4.98]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "nb_lead_in[*]"
modes     = ["shift"]
input_ns  = [0.064, 4.98]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "x_in[*]"
modes     = ["shift"]
input_ns  = [0.037, 4.98]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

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
synth = "build/dpd_lane_lp/synth.v"
def   = "build/dpd_lane_lp/final.def"
gds   = "build/dpd_lane_lp/final.gds"

# ---------------------------------------------------------------------------
# Memories of the testbench's top
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"
