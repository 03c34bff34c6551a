# ---------------------------------------------------------------------------
# setup.tcl : dpd_lane settings shared by every stage
# ---------------------------------------------------------------------------

set design    dpd_lane
set build_dir $::env(FLOW_BUILD)
set flow_sdc  constraints/dpd_lane/flow.sdc

# The tile holds standard cells only.
set extra_lefs {}
set extra_libs {}

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

# M7 and above belong to the top.
set signal_layers M2-M6
set clock_layers  M4-M6

proc apply_stage_settings {} {
    set_wire_values
    set_dont_use [get_lib_cells $::env(DONT_USE)]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

file mkdir $build_dir/reports
