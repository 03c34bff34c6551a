# ---------------------------------------------------------------------------
# final_timing.tcl : timing of a finished level in one mode
# ---------------------------------------------------------------------------

# Setup is read at SS and hold at FF.
set corners {SS FF}
set mode    $::env(FLOW_MODE)
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/common/figures.tcl

read_db $build_dir/final.odb

# The parasitics come before the SDC, so that the mean clock arrival that
# the port budgets count from is read on the extracted wires.
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints constraints/$design/$mode.sdc
check_constraints

report_tree_figures final_$mode SS
report_stage_timing final_$mode
report_corner_slack final_$mode
