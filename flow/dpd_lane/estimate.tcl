# ---------------------------------------------------------------------------
# estimate.tcl : the tile after its clock stage, for flat timing at placement
# ---------------------------------------------------------------------------

# The tile is placed and legal with its clock tree built, but not routed.
# Its netlist and the parasitics that placement estimates let flat timing
# judge a change of the tile inside a routed top before the tile is routed.

set corners {SS}
source flow/dpd_lane/setup.tcl

read_db $build_dir/cts.odb
apply_stage_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $build_dir/cts_estimate.spef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/cts.v
puts [format "estimate: setup %.1f ps at SS with placement parasitics" [sta::worst_slack -max]]
