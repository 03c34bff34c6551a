# ---------------------------------------------------------------------------
# dpd_actuator.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = ["signoff/dpd_actuator.limits.toml", "signoff/dpd_actuator_bumps.toml",
           "signoff/dpd_actuator_grade_1125.toml", "signoff/dpd_actuator_common.toml"]
design  = "design.json"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/dpd_actuator/synth.v"
def   = "build/dpd_actuator/final.def"
gds   = "build/dpd_actuator/final.gds"
