# ---------------------------------------------------------------------------
# route.tcl : dpd_lane global route, repair and detailed route
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/dpd_lane/setup.tcl
source flow/common/figures.tcl
source flow/common/threshold.tcl

read_db $build_dir/cts.odb
apply_stage_settings
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $flow_sdc

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Without -allow_congestion a route with edges short of tracks ends the
# stage here. One whose overflow finds free tracks passes the router, and
# is counted from its congestion report.
set congestion_report $build_dir/reports/route_congestion.rpt
set_global_routing_layer_adjustment $signal_layers 0.25
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
puts "route_global_first: overflow [route_overflow $congestion_report] tracks over the adjusted capacity"

estimate_parasitics -global_routing
report_corner_slack route_global_first

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

set hold_margin  10.0
set setup_margin 30.0

# The low-power revision keeps the thresholds of the clock stage through
# repair, and then takes RVT back and gives SLVT to paths still under the
# margin, up to a counted number of cells (FLOW_SLVT_SWAPS).
set slvt_swaps [lp_setting FLOW_SLVT_SWAPS]
set vt_options [expr {$slvt_swaps ne "" ? "-skip_vt_swap" : ""}]

global_route -start_incremental
repair_design
repair_timing -setup -few_cells -setup_margin $setup_margin {*}$vt_options
if {$slvt_swaps ne ""} {
    set back [rvt_back $setup_margin]
    set made [slvt_rounds $setup_margin 0.25 60 2000 $slvt_swaps]
    puts [format "route_global thresholds: %d RVT cells made LVT, %d cells made SLVT (limit %s), setup %.1f ps, %s" \
        $back $made $slvt_swaps [sta::worst_slack -max -scene SS] [vt_counts]]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $congestion_report
utl::teeStringBegin
global_route -end_incremental
set route_log [utl::teeStringEnd]
set overflow [route_overflow $congestion_report]
# The incremental route prints no count of edges short of tracks. Without
# -allow_congestion it ends in an error on any, so reaching this line
# means none.
set short_edges 0
regexp {.*Overflow: [0-9]+ tracks on [0-9]+ gcell edges, ([0-9]+) edges short of tracks} $route_log -> short_edges
puts "route_global: overflow $overflow tracks over the adjusted capacity, $short_edges gcell edges short of tracks"
global_connect
check_placement

estimate_parasitics -global_routing
report_tree_figures route_global SS
report_stage_timing route_global
report_corner_slack route_global
report_cell_figures route_global

# No repair follows the detailed route, so it starts only with no track
# over the adjusted capacity, setup met within 1% of the period at SS and
# hold met at FF.
if {$overflow || $short_edges} {
    flow_fail "global route leaves an overflow of $overflow tracks and $short_edges edges short of tracks, listed in reports/route_congestion.rpt"
}
set setup_floor [expr {-0.01 * [get_property [get_clocks clk_dsp] period]}]
set setup_slack [sta::worst_slack -max -scene SS]
set hold_slack  [sta::worst_slack -min -scene FF]
if {$setup_slack < $setup_floor || $hold_slack < 0.0} {
    flow_fail [format "global route leaves setup %.1f ps at SS and hold %.1f ps at FF" $setup_slack $hold_slack]
}

write_db     $build_dir/route_global.odb
write_def    $build_dir/route_global.def
write_guides $build_dir/route_global.guide

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations left by the router"

# The kit's technology LEF holds no antenna rules, so on ASAP7 this check
# finds nothing.
set antennas [check_antennas -report_file $build_dir/reports/route_antennas.rpt]
puts "route: $antennas antenna violations"
if {$antennas} {
    flow_fail "$antennas nets break the antenna rules"
}

# The database is written before extraction, which drops the router's
# patches.
write_db  $build_dir/route.odb
write_def $build_dir/route.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/route.spef
}
report_tree_figures route SS
report_stage_timing route
report_corner_slack route
report_cell_figures route
