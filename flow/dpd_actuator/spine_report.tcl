# ---------------------------------------------------------------------------
# spine_report.tcl : dpd_actuator spine cut and gcell use
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_actuator/setup.tcl
source flow/common/spine.tcl
source flow/dpd_actuator/spine_cut.tcl

set stage    $::env(FLOW_STAGE)
set reserved $build_dir/reports/${stage}_reserved.txt

read_db $build_dir/$stage.odb
apply_stage_settings

# The reserved tracks come from a route of the same design with no signal
# nets, which the first session makes and the second reads.
if {$::env(FLOW_STEP) eq "reserved"} {
    spine_cut::write_reserved $reserved $spine_adjustment
} else {
    spine_cut::report $stage $reserved
}
