.. ---------------------------------------------------------------------------
.. 2026-12-23-top-signoff.rst : first whole sign-off run of the top
.. ---------------------------------------------------------------------------

================================
First whole sign-off of the top
================================

The routed top (``make final-top``, flow of commit 1e53e13) was judged
by a whole run of the sign-off command, ``signoff run
signoff/dpd_actuator.toml -j 8``. The verdict was SIGNOFF FAIL. Most of the
failing checks failed only because the pending list still held rows for a
top that was not routed, and those rows were removed. The faults that the
run found in the design, its constraints and its configuration are these.

==========  ==================================================================  ===========================================
Check       Report line                                                         Action
==========  ==================================================================  ===========================================
structure   6 unread inputs: apb_paddr[0], apb_paddr[1], apb_pwdata[14], ...    listed under [[allow]] with the reason
crossings   77 crossings with no [[crossing]] entry: u_apb.request to           entries for the handshake bits and the
            u_dsp_regs.u_request_sync.stage1, the held command and response     held command and response words
slack       hold/shift: -18.0 ps, rst_dsp_n to the reset synchronizer's D pin   hold-only false path in the shift mode,
                                                                                where that D pin carries no data
equiv, rtl  8 of 3565 macro inputs differ: u_lane7/scan_in, u_lane6/scan_in     open: the chains must enter each tile first
electrical  3 ports meet logic with no buffer: apb_penable, in_valid, tx_on     open: port buffers in the flow
drc, lvs    21560 wires, vias or pins of the database are missing from the GDS  open: the GDS merge
levels      dpd_lane: no run of its own has judged this GDS                     open: the tile's GDS was written again
                                                                                after its whole run
record      runs/signoff.csv has no row for dpd_actuator                        open until a passing whole run
==========  ==================================================================  ===========================================

A second run of the changed checks alone (``--only
structure,crossings,slack,sdc,exceptions,constrained``) passed all six,
with setup +120.8 ps at SS and hold +1.3 ps at FF over 18,818 endpoints.

The figures of the whole run were these::

    synth_cells=6653 die_area_um2=69173 core_area_um2=49297 wire_length_um=3.9559e+05
    power_mw=32.106 period_ns=0.8888 setup_slack_ns=0.12082 throughput_gsps=9.0009
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        1 of 1 items passed

The power of 32.1 mW and the static drop of 0.63% on VDD were computed
without the tiles' power, since the configuration then gave none for them,
and the drop was fed over every M9 pin shape rather than a bump map. Neither
figure is valid for the top. The configuration now gives each tile the
power of its own second whole run (10.351 mW), and the drop analysis is to
be run again with it and with the bump map of the plan.

The project's flat timing script (``make check-flat``) on the routed top
read both levels' netlists and parasitics and measured, at SS in the
functional mode, setup +26.8 ps, clock arrivals from 339.6 to 438.8 ps and
a skew of 168.5 ps on setup paths against the limit of 100 ps. That miss is
listed in signoff/pending. The other corners and the shift mode were not
reached, since the script stops at its first failure.
