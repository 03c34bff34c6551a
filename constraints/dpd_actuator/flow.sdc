# ---------------------------------------------------------------------------
# flow.sdc : dpd_actuator constraints for implementation, scan free
# ---------------------------------------------------------------------------

# The period of clk_dsp is the speed grade's: CLK_DSP_PERIOD_PS, which the
# Makefile's grade settings (grades.mk) give every tool and each sign-off
# configuration gives its modes. It is 888.8 ps for the 1.125 GHz part,
# also when the variable is unset, and 833.3 ps for the 1.2 GHz grade.
set dsp_period         [expr {[info exists ::env(CLK_DSP_PERIOD_PS)] ? $::env(CLK_DSP_PERIOD_PS) : 888.8}]
set dsp_uncertainty    27.0
set pclk_period        10000.0
set pclk_uncertainty   300.0

# Scan ports have no budget of their own. They take the partition rule, half
# of the period less the uncertainty on each side, as the tile ports do.
set dsp_budget         [expr {($dsp_period - $dsp_uncertainty) / 2.0}]
set pclk_budget        [expr {($pclk_period - $pclk_uncertainty) / 2.0}]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_dsp -period $dsp_period  [get_ports clk_dsp]
create_clock -name pclk    -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup $dsp_uncertainty  [get_clocks clk_dsp]
set_clock_uncertainty -hold  8.0               [get_clocks clk_dsp]
set_clock_uncertainty -setup $pclk_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold  8.0               [get_clocks pclk]

# scan_en and scan_mode are left free here, so that shift paths and chain
# hold are timed and repaired at every stage. func.sdc and shift.sdc hold
# them.

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

set sample_inputs  [get_ports {in_data* in_valid tx_on}]
set sample_outputs [get_ports {out_data* out_valid}]
set apb_inputs     [get_ports apb_* -filter "direction == input"]
set apb_outputs    [get_ports apb_* -filter "direction == output"]
set test_inputs    [get_ports {scan_en scan_mode}]

# Chain 8 runs on pclk, chains 0 to 7 on clk_dsp.
set pclk_scan_in   [get_ports {scan_in[8]}]
set pclk_scan_out  [get_ports {scan_out[8]}]
set dsp_scan_in    [lsearch -all -inline -not -exact [get_ports scan_in*]  [lindex $pclk_scan_in 0]]
set dsp_scan_out   [lsearch -all -inline -not -exact [get_ports scan_out*] [lindex $pclk_scan_out 0]]

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 8.0 $sample_outputs

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set dsp_outside  [at_mean_arrival clk_dsp]
set pclk_outside [at_mean_arrival pclk]

# Sample stream
set_input_delay  {*}$dsp_outside  -max 356.0 $sample_inputs
set_input_delay  {*}$dsp_outside  -min 0.0   $sample_inputs
set_output_delay {*}$dsp_outside  -max 445.0 $sample_outputs
set_output_delay {*}$dsp_outside  -min 0.0   $sample_outputs

# APB3
set_input_delay  {*}$pclk_outside -max 4500.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0    $apb_inputs
set_output_delay {*}$pclk_outside -max 4500.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0    $apb_outputs

# Scan and test
set_input_delay  {*}$dsp_outside  -max $dsp_budget  [concat $test_inputs $dsp_scan_in]
set_input_delay  {*}$dsp_outside  -min 0.0          [concat $test_inputs $dsp_scan_in]
set_output_delay {*}$dsp_outside  -max $dsp_budget  $dsp_scan_out
set_output_delay {*}$dsp_outside  -min 0.0          $dsp_scan_out
set_input_delay  {*}$pclk_outside -max $pclk_budget $pclk_scan_in
set_input_delay  {*}$pclk_outside -min 0.0          $pclk_scan_in
set_output_delay {*}$pclk_outside -max $pclk_budget $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0.0          $pclk_scan_out

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# rst_dsp_n and presetn are asynchronous to every clock and are synchronized
# inside. The input delay of 0 only starts their paths, at the clock's edge
# and not at the mean register arrival, since the bound below leaves clock
# latency out. Each is bounded by one period of its own domain, so that the
# edge reaches the synchronizer within a cycle, and has no hold check. With
# scan_mode free here the bound also covers the scan bypass of the resets.
set_input_delay -clock clk_dsp 0.0 [get_ports rst_dsp_n]
set_input_delay -clock pclk    0.0 [get_ports presetn]
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

# pclk and clk_dsp are asynchronous. Every crossing is a request and
# acknowledge handshake through two-stage synchronizers, with the address,
# data and response held stable while the request or acknowledge is high.
# One clk_dsp period bounds each crossing, so that held data has settled
# before the synchronized handshake bit is seen. Hold does not apply
# between unrelated clocks.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks pclk]    -to [get_clocks clk_dsp]
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk]    -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# scan_en and scan_mode change only between scan load and capture, and the
# tester holds them for a whole shift cycle (10 ns) before the next edge,
# so their paths get 11 clk_dsp periods (9.78 ns at 1.125 GHz, 9.17 ns at
# 1.2 GHz). Hold stays at the launching edge.
set_multicycle_path -setup 11 -from $test_inputs
set_multicycle_path -hold  10 -from $test_inputs

# Into the pclk flops the test inputs would fall under the clk_dsp to pclk
# crossing bound of one clk_dsp period, which also takes in the mean clock
# arrival that their input delay counts from. They are bounded by the shift
# period instead, for which the tester holds them.
set_max_delay $pclk_period -ignore_clock_latency -from $test_inputs -to [get_clocks pclk]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The capture SRAM (fakeram_256x64, or fakeram_256x128 in the deep-capture
# derivative) has a typical view only, so its own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x*]
