# ---------------------------------------------------------------------------
# place.tcl : dpd_lane global placement, scan stitch and legal placement
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_lane/setup.tcl
source flow/common/spares.tcl
source flow/common/figures.tcl
source flow/common/threshold.tcl

read_db $build_dir/pdn.odb
apply_stage_settings

# In the low-power revision, cells stay at LVT and SLVT until the clock
# stage chooses thresholds.
# The clock gates go to LVT before the tree is built on them.
if {[lp_setting FLOW_VT_MARGIN] ne ""} {
    set_dont_use [get_lib_cells *_ASAP7_75t_R]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG*_SL [[$inst getMaster] getName]]} {
            $inst swapMaster [vt_twin [$inst getMaster] SL L]
        }
    }
}
read_constraints $flow_sdc

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# Release 1.1 left one M2 gcell edge over the adjusted capacity, where 11
# nets met in the middle of the tile. The placer now also looks at global
# routes and spreads cells out of the gcells that they fill.
set density 0.68

global_placement -timing_driven -routability_driven -density $density

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# A group about every 20 um, placed while the cells can still make room.
insert_spare_grid 20.0

# ---------------------------------------------------------------------------
# Scan chain
# ---------------------------------------------------------------------------

# The chain is stitched once the flops have places, then placement goes on
# with the chain wires in view.
set flops [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
set block     [ord::get_db_block]
set scan_in   [$block findBTerm scan_in]
set scan_out  [$block findBTerm scan_out]
set order     [scan_order $flops [pin_centre $scan_in] [pin_centre $scan_out]]
scan_drive_port scan_out [scan_link $order [$scan_in getNet]]
puts "scan chain: [llength $order] flops from scan_in to scan_out"
global_placement -timing_driven -incremental -density $density
check_constraints

# ---------------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Where the speed grade asks for it (FLOW_SLVT_CONES, grades.mk), SLVT
# stands only on the cones that need it, for the margin that it gives.
if {[info exists ::env(FLOW_SLVT_CONES)] && $::env(FLOW_SLVT_CONES) ne ""} {
    slvt_on_cones $::env(FLOW_SLVT_CONES)
}
detailed_placement
global_connect
check_placement
check_macros {R0 MX MY R180}
check_supplies

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing place

# ---------------------------------------------------------------------------
# Threshold mix
# ---------------------------------------------------------------------------

set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    if {[string match spare_* [$inst getName]]} continue
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}
puts [format "SLVT cells: %d of %d, %.1f%%, spares apart" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_cell_figures place

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------

# Early views, from the placed tile with ideal clocks, for the top's
# synthesis and floorplan until the routed tile replaces them.
write_abstract_lef -bloat_occupied_layers $build_dir/dpd_lane.lef
write_timing_model -corner SS -library_name dpd_lane_SS $build_dir/dpd_lane_SS.lib

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

# Tap cells have no function and no timing view, so the netlist for the
# equivalence check leaves them out.
write_db      $build_dir/place.odb
write_def     $build_dir/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/place.v
