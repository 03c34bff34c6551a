# ---------------------------------------------------------------------------
# setup.tcl : dpd_actuator settings shared by every stage
# ---------------------------------------------------------------------------

set design    dpd_actuator
set build_dir $::env(FLOW_BUILD)
set tile_dir  $::env(FLOW_TILE)
set flow_sdc  constraints/dpd_actuator/flow.sdc

# Eight hardened tiles and seven capture SRAMs, 256x64 or, in the
# deep-capture derivative, 256x128 (FLOW_SRAM_MACRO, grades.mk). The SRAM
# has a typical view only, which stands in at every corner.
set sram_macro fakeram_256x64
if {[info exists ::env(FLOW_SRAM_MACRO)] && $::env(FLOW_SRAM_MACRO) ne ""} {
    set sram_macro $::env(FLOW_SRAM_MACRO)
}
set sram_lef  $::env(FLOW_HOME)/platforms/asap7/lef/$sram_macro.lef
set sram_lib  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram_macro.lib
set extra_lefs [list $sram_lef $tile_dir/dpd_lane.lef]
set extra_libs [dict create SS [list $tile_dir/dpd_lane_SS.lib $sram_lib]]

source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

# M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers  M4-M7

proc apply_stage_settings {} {
    set_wire_values
    set_dont_use [get_lib_cells $::env(DONT_USE)]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

file mkdir $build_dir/reports
