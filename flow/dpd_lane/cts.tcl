# ---------------------------------------------------------------------------
# cts.tcl : dpd_lane clock tree and post-tree repair
# ---------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF, so both corners are loaded.
set corners {SS FF}
source flow/dpd_lane/setup.tcl
source flow/common/figures.tcl
source flow/common/threshold.tcl

read_db $build_dir/place.odb
apply_stage_settings
read_constraints $flow_sdc
report_cell_figures place

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# adv_in reaches the clock gates, and scan_out is the last flop's output,
# which also feeds logic, so neither meets a register at its pin. Each gets
# a buffer beside the pin, kept by dont_touch so that repair leaves it.
set port_buffer BUFx4_ASAP7_75t_L

set adv_buffer [insert_buffer -buffer_cell $port_buffer -net adv_in \
                    -buffer_name adv_in_buffer -net_name adv_in_buffered]
set scan_buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports scan_out] \
                     -buffer_name scan_out_buffer -net_name scan_out_buffered]
set_dont_touch [list $adv_buffer $scan_buffer]
detailed_placement

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Clock wires are estimated as M5, on which they are routed, in place of
# the platform's clock value, whose resistance is nearly three times as high.
set_wire_rc -clock -layer M5

# The tree runs from the clk_dsp pin at the middle of the north edge to the
# clock gates and on to their flops. The skew limit leaves about 10 ps of
# the 30 ps budget to the derates on the unshared branches.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer   BUFx12_ASAP7_75t_L

# Most leaf buffers drive one clock gate each. The low-power revision
# builds them from smaller cells, which spend less energy for each edge.
if {[lp_setting FLOW_CLOCK_SMALL] ne ""} {
    set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
}
set tree_skew     20.0

clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -max_skew $tree_skew
report_cts -out_file $build_dir/reports/cts_tree.txt

# ---------------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which the SDC finds only once the tree is built, so it is read again.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
report_tree_figures cts_tree SS

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------

# Hold inside a block reads 4 to 6 ps worse in flat timing across the
# hierarchy than in the block alone, and extraction took about 2 ps more
# from the estimates at the port registers, so the tile keeps 10 ps in hand.
# At 9 ps the tile of the 2.4:1 outline kept 7.5 ps at sign-off.
set hold_margin 10.0

# Setup keeps 30 ps in hand, since the tile is timed again at the top,
# flat, where every port path of the tile meets the top's wires.
set setup_margin 30.0

# Setup repair changes only the cells of failing paths. Sizing every cell
# swapped the threshold of 3,134 of them and took SLVT from 28% to 37% of
# the cells, over the limit of 32%.
# In the low-power revision the thresholds are chosen here, on the built
# tree with global-route parasitics (flow/common/threshold.tcl), and
# repair then keeps them.
set vt_margin [lp_setting FLOW_VT_MARGIN]
set vt_options {}
if {$vt_margin ne ""} {
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route
    estimate_parasitics -global_routing
    report_corner_slack cts_global_route
    choose_thresholds $vt_margin
    if {[lp_setting FLOW_SIZE_DOWN] ne ""} {
        size_down $vt_margin
    }
    report_corner_slack cts_thresholds
    estimate_parasitics -placement
    set vt_options -skip_vt_swap
}

repair_timing -setup -few_cells -setup_margin $setup_margin {*}$vt_options
repair_timing -hold -hold_margin $hold_margin

# With the launch-side budgets, hold repair leaves some inputs with no
# buffer, and a port must meet a buffer before any logic. Those get one.
if {[lp_setting FLOW_PORT_HOLD_BUDGETS] ne ""} {
    set block [ord::get_db_block]
    set buffered 0
    foreach port [get_ports -quiet * -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk_dsp scan_en}} continue
        set net [[$block findBTerm $name] getNet]
        set bare 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && ![string match BUF* [[[$term getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        regsub -all {[\[\]]} $name _ base
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
            -buffer_name ${base}port_buffer -net_name ${base}port_buffered
        incr buffered
    }
    puts "port buffers: $buffered inputs had no buffer before their logic"
}
detailed_placement
global_connect
check_placement
check_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_tree_figures cts SS
report_stage_timing cts
report_corner_slack cts
report_cell_figures cts

# ---------------------------------------------------------------------------
# Database and DEF
# ---------------------------------------------------------------------------

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
