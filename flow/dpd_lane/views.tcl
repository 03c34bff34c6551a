# ---------------------------------------------------------------------------
# views.tcl : dpd_lane abstract and timing view at one corner
# ---------------------------------------------------------------------------

# Each corner's view is written in a session that loads that corner alone.
# With several corners loaded, a fast view takes the slow clock-to-output
# delays and hides hold misses at the top.
set corner  $::env(FLOW_CORNER)
set corners [list $corner]
source flow/dpd_lane/setup.tcl

set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# ---------------------------------------------------------------------------
# Constraints for the view
# ---------------------------------------------------------------------------

# The view is written from a run-time copy of the functional SDC without
# set_driving_cell, since the timing model would count the driving cell of
# clk_dsp into every arc.
set source_file [open constraints/$design/func.sdc]
set lines [split [read $source_file] \n]
close $source_file
set view_sdc $view_dir/func_view_$corner.sdc
set view_file [open $view_sdc w]
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $view_file $line
}
close $view_file

set ::clock_tree_built 1
read_constraints $view_sdc

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# The abstract blocks M1 to M6 over the whole tile, so that the top routes
# across it on M7 alone. It does not change with the corner and is written
# with the slow view.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
