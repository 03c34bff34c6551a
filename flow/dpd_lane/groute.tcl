# ---------------------------------------------------------------------------
# groute.tcl : dpd_lane global route, congestion and timing
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_lane/setup.tcl

read_db $build_dir/place.odb
apply_stage_settings
read_constraints $flow_sdc

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# A route with overflow is kept, so that its congestion can be read.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/groute_congestion.rpt

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing groute

# ---------------------------------------------------------------------------
# Database, DEF and guides
# ---------------------------------------------------------------------------

write_db     $build_dir/groute.odb
write_def    $build_dir/groute.def
write_guides $build_dir/groute.guide
