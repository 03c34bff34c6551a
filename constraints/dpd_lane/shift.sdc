# ---------------------------------------------------------------------------
# shift.sdc : dpd_lane constraints, scan shift mode
# ---------------------------------------------------------------------------

# Shift runs clk_dsp at 10 ns. Port budgets follow the same rule as in the
# functional mode: half of the period less the uncertainty on each side.

set period      10000.0
set uncertainty 27.0
set budget      [expr {($period - $uncertainty) / 2.0}]

# ---------------------------------------------------------------------------
# clk_dsp
# ---------------------------------------------------------------------------

create_clock -name clk_dsp -period $period [get_ports clk_dsp]
set_clock_uncertainty -setup $uncertainty [get_clocks clk_dsp]
set_clock_uncertainty -hold  8.0          [get_clocks clk_dsp]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: scan_en is high, so every flop loads from its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drive and load at the tile edge
# ---------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]

set_input_delay  {*}$outside -max $budget $data_inputs
set_input_delay  {*}$outside -min 0.0     $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0     [all_outputs]

# The low-power revision raises the minimum input delays to what the
# launching side gives (FLOW_PORT_HOLD_BUDGETS, set by make GRADE=lp and by
# the dpd_lane_lp modes). Without it they stay 0.
if {[info exists ::env(FLOW_PORT_HOLD_BUDGETS)] && $::env(FLOW_PORT_HOLD_BUDGETS) ne ""} {
    source $::env(FLOW_PORT_HOLD_BUDGETS)
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
