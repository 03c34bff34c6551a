# ---------------------------------------------------------------------------
# groute.tcl : dpd_actuator global route, congestion and timing
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_actuator/setup.tcl
source flow/common/spine.tcl

read_db $build_dir/place.odb
apply_stage_settings
read_constraints $flow_sdc

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The capacity is cut by the share that the spine height was derived with.
# A route with overflow is kept, so that its congestion can be read. The
# router writes no report when nothing overflows, so the report of an
# earlier run is replaced by an empty one, which the congestion picture
# reads as no marks.
set congestion_report $build_dir/reports/groute_congestion.rpt
set_global_routing_layer_adjustment $signal_layers $spine_adjustment
file delete $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report
if {![file exists $congestion_report]} {
    close [open $congestion_report w]
}

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing groute
report_region_utilization groute dpd_lane 0.52

# ---------------------------------------------------------------------------
# Database, DEF and guides
# ---------------------------------------------------------------------------

write_db     $build_dir/groute.odb
write_def    $build_dir/groute.def
write_guides $build_dir/groute.guide
