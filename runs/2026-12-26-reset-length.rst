.. ---------------------------------------------------------------------------
.. 2026-12-26-reset-length.rst : rst_dsp_n minimum and the reset testbench
.. ---------------------------------------------------------------------------

==================================
rst_dsp_n minimum of 3 pclk cycles
==================================

The locked testbench now releases rst_dsp_n 30 ns after time zero, in place
of 4 clk_dsp cycles, in ``dpd_tb`` and in the four-state reset check. Its
``reset_dsp`` run also takes a COEF write at each point of the window from
the fall of rst_dsp_n until DSP_READY is seen, and a CAPTURE right behind a
read that the reset cuts, and fails when a transfer that ended with PSLVERR
took effect. The RTL, constraints and layouts are unchanged (commit
ee7fca0 changes the testbench and the documents alone).

Cause and fix
=============

After a 4-cycle rst_dsp_n, DSP_READY is low on the clk_dsp side for about
20 clk_dsp cycles (17.8 ns at 888.8 ps, 16.7 ns at 833.3 ps). The pclk side
refuses on its two-stage copy of DSP_READY, which can lag by up to about
20 ns, while the clk_dsp side executes on its own DSP_READY. A low window
shorter than that lag can begin and end before the pclk side sees it, so a
write taken in it can end with PSLVERR and still be executed. With rst_dsp_n
low for 3 pclk cycles, DSP_READY stays low for about 45 ns and the pclk
side sees it low before the clk_dsp side can be ready again. The interface
document gives the new minimum (section 6.1), and the integration notes
(section 5) and the own checks' notes repeat it.

The same change ties the effect of a transfer cut by presetn to its request
(interface, sections 2, 5 and 6). A transfer taken while the acknowledge of
the previous one is still seen high raises its request one edge later, so
presetn can clear it before the request rises, and it then has no effect.

Runs on the new testbench
=========================

Every run below was made on commit ee7fca0 in the working build, except CI,
which ran on a clean clone of it with an empty HOME.

=================================================  ==========  ========  ====================
Run                                                RTL         clk_dsp   Result
=================================================  ==========  ========  ====================
``make bench``, 12 runs                            base        888.8 ps  12 pass
``make GRADE=1200 bench``, 12 runs                 base        833.3 ps  12 pass
``make eco-bench``, 12 runs                        ECO'd       888.8 ps  12 pass
``make GRADE=1200 eco-bench``, 12 runs             ECO'd       833.3 ps  12 pass
``make GRADE=4k derivative-bench``, 12 runs        derivative  888.8 ps  12 pass
``make check-reset``, 3 seeds                      base        888.8 ps  0 faults each
``make check-reset``, 3 seeds                      ECO'd       888.8 ps  0 faults each
``make GRADE=4k check-reset``, 3 seeds             derivative  888.8 ps  0 faults each
sign-off lock, design, bench of dpd_actuator_1200  ECO'd       833.3 ps  PASS, bench 16 of 16
sign-off lock, design, bench of dpd_actuator_lp    ECO'd       888.8 ps  PASS, bench 16 of 16
CI, ``.ci/run``                                    all         both      passed in 1,289 s
=================================================  ==========  ========  ====================

In CI the sign-off command's bench, coverage and mutant checks passed on
``dpd_lane`` and ``dpd_actuator`` with the new testbench (coverage 3 of 3,
mutants 1 of 1 and 2 of 2), and its bench check passed on
``dpd_actuator_eco`` and ``dpd_actuator_4k``. The CI time of 1,289 s was
measured while the sign-off bench runs of the table shared the machine.

The ECO's and the derivative's testbench patches still apply to the new
testbench, with offsets of up to 90 lines, and were left as they are.

Not run
=======

- The whole sign-off runs, with gatesim on the netlists, were not repeated
  with the new testbench. Release 1.5's verdicts and figures rest on the
  earlier testbench.
- The failures of the new ``reset_dsp`` run with a 4-cycle rst_dsp_n were
  not reproduced here.
- The four-state reset check was not run at 833.3 ps. Its bench has the
  clk_dsp period fixed at 888.8 ps.
