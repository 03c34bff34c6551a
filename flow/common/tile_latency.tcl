# ---------------------------------------------------------------------------
# tile_latency.tcl : finished tile's register clock latency at a corner
# ---------------------------------------------------------------------------

set corner  $::env(FLOW_CORNER)
set corners [list $corner]
source flow/dpd_lane/setup.tcl
source flow/common/figures.tcl

read_db $build_dir/final.odb
read_spef -corner $corner $build_dir/final.spef
set ::clock_tree_built 1
read_constraints constraints/dpd_lane/func.sdc
check_constraints

report_tree_figures final_func_$corner $corner
