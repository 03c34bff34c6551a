# ---------------------------------------------------------------------------
# dpd_actuator_eco.toml : sign-off configuration of the top after its ECO
# ---------------------------------------------------------------------------

# The top with STATE writes clearing CAPTURE_DONE, made from spare gates on
# the routed base. Its RTL and testbench are the patched copy that make
# eco-source writes.
include = ["signoff/dpd_actuator_eco.limits.toml", "signoff/dpd_actuator_bumps.toml",
           "signoff/dpd_actuator_grade_1125.toml", "signoff/dpd_actuator_common.toml"]
design  = "build/eco/source/design.json"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

[files]
synth = "build/dpd_actuator_eco/synth.v"
def   = "build/dpd_actuator_eco/final.def"
gds   = "build/dpd_actuator_eco/final.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

# The start is the base's finished top, after fill. Cells, fill, clock tree,
# pins and outline stay, and so do the wires and vias of the layers listed.
# The ECO joins its spare gates through V1 and reroutes only the nets that
# it touched, which changed the wires and vias of M1 to M6 (V1 to V5).
[frozen]
start  = "build/dpd_actuator/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal-only ECO: nine spare gates are joined to the nets of the change, whose wires and vias on M1 to M6 (V1 to V5) are routed again"

# ---------------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
