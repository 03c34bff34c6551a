# ---------------------------------------------------------------------------
# route.tcl : dpd_actuator global route, repair and detailed route
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/dpd_actuator/setup.tcl
source flow/dpd_actuator/trunk.tcl
source flow/common/spine.tcl
source flow/common/figures.tcl
source tools/repair_scope.tcl
read_liberty -corner FF $tile_dir/dpd_lane_FF.lib
read_liberty -corner FF $sram_lib

read_db $build_dir/cts.odb
apply_stage_settings
set_wire_rc -clock -layer M5
# The tile's timing model warns where one net reaches a tile's scan input
# and one of its data inputs, as the chain into each tile does. That is no
# fault of the SDC, which the earlier stages have checked, so the SDC is
# read here without the check on warnings.
set ::clock_tree_built 1
read_sdc $flow_sdc

# Repair keeps to the slew, capacitance and fanout limits. The router's own
# cure of nets that neighbours may slow buffered 6,089 nets over and into
# the tiles here (7,794 buffers) and overflowed the spine, and no limit of
# the design asks for it.
repair_to_limits_only

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set congestion_report $build_dir/reports/route_congestion.rpt

# The capacity is cut by the share that the spine height was derived with.
set_global_routing_layer_adjustment $signal_layers $spine_adjustment
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
puts "route_global_first: overflow [route_overflow $congestion_report] tracks"

estimate_parasitics -global_routing
report_corner_slack route_global_first

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

# The same hold margin and buffer cap as at the clock tree.
set hold_margin         10.0
set hold_buffer_percent 40

global_route -start_incremental
repair_design
repair_timing -setup -few_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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
report_trunk_figures route_global SS
report_trunk_figures route_global FF
report_stage_timing route_global
report_corner_slack route_global
report_cell_figures route_global

write_db     $build_dir/route_global.odb
write_def    $build_dir/route_global.def
write_guides $build_dir/route_global.guide

# No repair follows the detailed route, so it starts only with no track
# over the adjusted capacity, setup met within 1% of the period at SS and
# hold met at FF. The nets of any gcell over the capacity are listed by
# the spine report (make spine-top).
set setup_floor [expr {-0.01 * [get_property [get_clocks clk_dsp] period]}]
set setup_slack [sta::worst_slack -max -scene SS]
set hold_slack  [sta::worst_slack -min -scene FF]
if {$short_edges || $overflow} {
    flow_fail "global route leaves an overflow of $overflow tracks and $short_edges edges short of tracks, listed in reports/route_congestion.rpt"
}
if {$setup_slack < $setup_floor || $hold_slack < 0.0} {
    flow_fail [format "global route leaves setup %.1f ps at SS and hold %.1f ps at FF" $setup_slack $hold_slack]
}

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
report_trunk_figures route SS
report_trunk_figures route FF
report_stage_timing route
report_corner_slack route
report_cell_figures route
