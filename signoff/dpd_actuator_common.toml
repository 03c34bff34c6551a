# ---------------------------------------------------------------------------
# dpd_actuator_common.toml : top-level settings of every speed grade
# ---------------------------------------------------------------------------

# The modes, the func budget of the scan ports, the tile's views and the
# tile's power follow the speed grade: signoff/dpd_actuator_grade_1125.toml
# for the 1.125 GHz part, and signoff/dpd_actuator_1200.toml itself for the
# 1.2 GHz grade.

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# Clock and reset ports are driven like the others.
[[timing.port]]
name      = "clk_dsp"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "pclk"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "rst_dsp_n"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "presetn"
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# In the shift mode the functional ports keep their functional budgets, and
# the scan ports take half of the 10 ns shift period after the uncertainty.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.356]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "tx_on"
modes     = ["shift"]
input_ns  = [0.0, 0.356]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# With scan_mode high the reset ports drive the internal resets directly,
# in step with the shift clock.
[[timing.port]]
name      = "rst_dsp_n"
modes     = ["shift"]
input_ns  = [0.0, 4.85]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "presetn"
modes     = ["shift"]
input_ns  = [0.0, 4.85]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.85]
output_ns = [0.0, 4.85]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset ports, each sampled by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_dsp_regs.acknowledge", "u_dsp_regs.dsp_ready"]
reason = "request, acknowledge and DSP_READY of the four-phase APB handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_hold.g_group[*].stored"]
to     = ["u_dsp_regs.u_command.g_group[*].stored"]
reason = "address, write data and direction stay in pclk registers while the request is high, and the command register loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_dsp_regs.u_response.g_group[*].stored"]
to     = ["u_apb.apb_pslverr", "u_apb.u_prdata.g_group[*].stored"]
reason = "read data and error stay in clk_dsp registers while the acknowledge is high, and the pclk side loads them only on the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map ignores the byte offset, and no register field lies in write data bits 15:14 or 31:30"

# ---------------------------------------------------------------------------
# Hardened blocks and memories
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
