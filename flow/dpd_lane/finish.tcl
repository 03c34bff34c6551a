# ---------------------------------------------------------------------------
# finish.tcl : dpd_lane fill, final checks, GDS and netlist
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_lane/setup.tcl
source flow/common/figures.tcl
source tools/routed_checks.tcl

read_db $build_dir/route.odb
apply_stage_settings

# ---------------------------------------------------------------------------
# Thresholds
# ---------------------------------------------------------------------------

# The low-power revision raises thresholds where the extracted slack stays
# above this margin (FLOW_VT_RELAX), before the fillers follow the implants.
source flow/common/threshold.tcl
set relax_margin [lp_setting FLOW_VT_RELAX]
if {$relax_margin ne ""} {
    set ::clock_tree_built 1
    read_constraints $flow_sdc
    read_spef $build_dir/route.spef
    vt_relax $relax_margin
}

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

set gds_lefs  [list $lef_dir/asap7_tech_1x_201209.lef]
set gds_cells {}
foreach flavour $lef_flavours {
    lappend gds_lefs  $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    lappend gds_cells $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

exec $::env(PYTHON_EXE) flow/common/gds.py \
    --def   $build_dir/final.def \
    --top   $design \
    --tech  $platform_dir/KLayout/asap7.lyt \
    --lef   {*}$gds_lefs \
    --cells {*}$gds_cells \
    --out   $build_dir/final.gds >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both SS and FF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
