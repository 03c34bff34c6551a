# ---------------------------------------------------------------------------
# flow.sdc : dpd_lane constraints for implementation, scan free
# ---------------------------------------------------------------------------

# The period of clk_dsp is the speed grade's: CLK_DSP_PERIOD_PS, which the
# Makefile's grade settings (grades.mk) give every tool and each sign-off
# configuration gives its modes. It is 888.8 ps for the 1.125 GHz part,
# also when the variable is unset, and 833.3 ps for the 1.2 GHz grade.
#
# Every tile port leaves or enters a register, except clk_dsp, adv_in and
# scan. Each path across the tile edge gets half of what the period leaves
# after the uncertainty on each side: (888.8 - 27) / 2 = 430.9 ps at
# 1.125 GHz, (833.3 - 27) / 2 = 403.15 ps at 1.2 GHz. The port delay is the
# outside half, so the inside half remains for the tile's logic. The same
# rule holds for adv_in, whose inside half ends at the clock gates' enables.

set period      [expr {[info exists ::env(CLK_DSP_PERIOD_PS)] ? $::env(CLK_DSP_PERIOD_PS) : 888.8}]
set uncertainty 27.0
set budget      [expr {($period - $uncertainty) / 2.0}]

# ---------------------------------------------------------------------------
# clk_dsp
# ---------------------------------------------------------------------------

create_clock -name clk_dsp -period $period [get_ports clk_dsp]
set_clock_uncertainty -setup $uncertainty [get_clocks clk_dsp]
set_clock_uncertainty -hold  8.0          [get_clocks clk_dsp]

# scan_en is left free here, so that shift paths and chain hold are timed
# and repaired at every stage. func.sdc and shift.sdc hold it.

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
# Scan enable
# ---------------------------------------------------------------------------

# scan_en changes only between scan load and capture, and the tester holds
# it for a whole shift cycle (10 ns) before the next edge, so its paths get
# 11 clk_dsp periods (9.78 ns at 1.125 GHz, 9.17 ns at 1.2 GHz). Hold stays
# at the launching edge.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold  10 -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
