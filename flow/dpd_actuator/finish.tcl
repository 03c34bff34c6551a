# ---------------------------------------------------------------------------
# finish.tcl : dpd_actuator fill, final checks, GDS and netlist
# ---------------------------------------------------------------------------

set corners {SS FF}
source flow/dpd_actuator/setup.tcl
source flow/dpd_actuator/trunk.tcl
source flow/common/figures.tcl
source tools/routed_checks.tcl
read_liberty -corner FF $tile_dir/dpd_lane_FF.lib
read_liberty -corner FF $sram_lib

read_db $build_dir/eco.odb
apply_stage_settings

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fillers in both thresholds, so that every gap matches the implant of
# its neighbors. Decap cells carry metal that can break spacing to the
# routed wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[info exists ::env(FLOW_VT_RVT)] && $::env(FLOW_VT_RVT) ne ""} {
    lappend fillers FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}

filler_placement $fillers
global_connect

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check_placement
check_supplies
report_cell_figures final

set wiring_faults [check_routed_wiring]
if {$wiring_faults} {
    flow_fail "$wiring_faults faults in the routed wiring"
}

drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set violations [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
puts "final: $violations design rule violations"
if {$violations} {
    flow_fail "$violations design rule violations, listed in reports/final_drc.rpt"
}

# The kit's technology LEF holds no antenna rules, so on ASAP7 this check
# finds nothing.
set antennas [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
if {$antennas} {
    flow_fail "$antennas nets break the antenna rules"
}

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches. Taps and fillers have no function, so the netlist
# leaves them out.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build_dir/final.v

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The tiles come in from their own routed GDS. The kit ships no layout for
# the SRAM, which is an abstract macro, so its cell stays empty and sign-off
# reads it as a black box.
set gds_lefs  [list $lef_dir/asap7_tech_1x_201209.lef]
set gds_cells {}
foreach flavour $lef_flavours {
    lappend gds_lefs  $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    lappend gds_cells $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
lappend gds_lefs  $sram_lef $tile_dir/dpd_lane.lef
lappend gds_cells [file dirname $tile_dir]/final.gds

exec $::env(PYTHON_EXE) flow/common/gds.py \
    --def         $build_dir/final.def \
    --top         $design \
    --tech        $platform_dir/KLayout/asap7.lyt \
    --lef         {*}$gds_lefs \
    --cells       {*}$gds_cells \
    --allow-empty $sram_macro \
    --out         $build_dir/final.gds >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Parasitics and final timing
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both SS and FF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
# The tile's timing model warns where one net reaches a tile's scan input
# and one of its data inputs, as the chain into each tile does. That is no
# fault of the SDC, which the earlier stages have checked, so the SDC is
# read here without the check on warnings.
set ::clock_tree_built 1
read_sdc $flow_sdc
report_trunk_figures final SS
report_trunk_figures final FF
report_stage_timing final
report_corner_slack final
