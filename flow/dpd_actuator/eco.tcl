# ---------------------------------------------------------------------------
# eco.tcl : dpd_actuator hold repair on the routed top
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/dpd_actuator/setup.tcl
source flow/dpd_actuator/trunk.tcl
source flow/common/figures.tcl
read_liberty -corner FF $tile_dir/dpd_lane_FF.lib
read_liberty -corner FF $sram_lib

read_db $build_dir/route.odb
apply_stage_settings
set ::clock_tree_built 1
read_sdc $flow_sdc
foreach corner $corners {
    read_spef -corner $corner $build_dir/route.spef
}
report_corner_slack eco_start

# ---------------------------------------------------------------------------
# Thresholds
# ---------------------------------------------------------------------------

# The low-power revision raises thresholds where the extracted slack stays
# above this margin (FLOW_TOP_VT_RELAX). The swaps need no new wiring, and
# the hold repair below sees them.
source flow/common/threshold.tcl
set relax_margin [lp_setting FLOW_TOP_VT_RELAX]
if {$relax_margin ne ""} {
    vt_relax $relax_margin
    report_corner_slack eco_thresholds
}

set block [ord::get_db_block]

# Pins of every net before the edits, so that the nets that they change
# lose their wires and are routed again.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    return $pins
}
set pins_before [net_pins]
set cells_before [llength [$block getInsts]]

# Only the cells that the edits add may move.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# Hold at FF fell by about 9 ps from the global route's estimate to the
# extracted wires, which left the APB input registers near 2 ps. The
# repair on extracted wires keeps 6 ps in hand for the tile's own hold
# inside flat timing.
set hold_margin 6.0
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# ---------------------------------------------------------------------------
# Placement and routing of the changes
# ---------------------------------------------------------------------------

detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement

set pins_after [net_pins]
set changed 0
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $changed nets changed"

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations left by the router"
if {$violations} {
    flow_fail "$violations router violations after the ECO, listed in reports/eco_drc.rpt"
}

write_db  $build_dir/eco.odb
write_def $build_dir/eco.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/eco.spef
}
report_trunk_figures eco SS
report_trunk_figures eco FF
report_stage_timing eco
report_corner_slack eco
report_cell_figures eco
