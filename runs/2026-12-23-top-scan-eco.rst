.. ---------------------------------------------------------------------------
.. 2026-12-23-top-scan-eco.rst : top chains into the tiles, ECO and bumps
.. ---------------------------------------------------------------------------

==================================
dpd_actuator chains, ECO and bumps
==================================

The first whole sign-off of the top left equiv and rtl open, because the
top's stitching fed each tile's scan_in from the top's flops while the RTL
ties it to scan_in[k], and electrical open on three unbuffered input ports.
A stitch that entered each tile first had overflowed global route by 1 to
16 tracks in every placement variant, with all scan ports under lane 7.

Chains into the tiles
=====================

Chain k now enters tile k from scan_in[k] and runs from the tile's
scan_out through the top's share to scan_out[k]. Both ports of chain k
stand on the south edge under tile k's column, so the wire to a north
tile's pin crosses the south tile on M7 and the spine once, and no chain
runs along the spine to lane 7. apb_penable, in_valid, tx_on and the eight
scan_out ports get a dont_touch BUFx4 at placement. The floorplan check now
fails a top chain that does not enter its tile first, and it failed all
eight on the earlier layout.

Each row below is one run through the route stage's global route and
repair, with the figures after the repair at SS and FF on global routes.
The runs repeat exactly at 8 threads (the state of the third row was run
twice with the same figures).

====================================================  ========  ======  ========  ========
Change                                                Overflow  Repair  Setup SS  Hold FF
====================================================  ========  ======  ========  ========
ports of chain k on the die edge beside tile k        .         3       +105.1    +10.5
ports of chain k on the south edge under its column   0         0       +92.1     +10.6
the same, with a buffer on scan_in[8] at placement    2         2       +101.9    +10.1
the same, spine 136 rows (36.72 um)                   2         2       +109.0    +10.3
the same at 128 rows, a site of padding on u_coef     7         5       +113.4    +10.4
====================================================  ========  ======  ========  ========

The ports beside the north tiles would also have broken the plan, which
puts every scan port on the south edge. The overflow of the last three
rows stood in one or two gcells at the middle of the spine (x 212 to 224
um, y 85 to 90 um), over the coefficient banks' 23 clock gates and 141
flops there, where the trunk runs at double width and spacing. The router
reported free tracks at each. Neither a taller spine nor padding cured
it, so both were reverted, and the buffer on scan_in[8] moved to an ECO
stage after routing, where it cannot move the placement.

The second row then routed with 0 violations, at +106.5 ps of setup at SS
and +1.7 ps of hold at FF after extraction. Sign-off's equiv and rtl passed
on it, and electrical failed only on scan_in[8].

ECO stage
=========

``eco.tcl`` reads the routed database and its SPEF, locks every placed
cell, inserts the scan_in[8] buffer beside the port, repairs hold at FF on
the extracted wires to a margin of 6 ps, places the new cells, removes the
wires of every net whose pins changed and routes them again.

.. code-block:: text

   eco_start slack at FF: setup 246.9 ps (TNS 0.0), hold 2.0 ps (TNS 0.0)
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 302 hold buffers.
   eco: 303 cells added, 606 nets changed
   eco: 0 violations left by the router
   eco slack at FF: setup 246.9 ps (TNS 0.0), hold 8.5 ps (TNS 0.0)

Undriven buffers
================

The whole sign-off of that layout failed structure on one undriven pin,
``rebuffer1440.A``. The timing-driven global placement had buffered the
path from each tile's scan_out to its port before the stitch. The stitch
took the tile's output off that path and the old port tie removal then
deleted only the buffer at the port, which left lane 0's other four
buffers in place with no driver. The stitch now removes the whole buffer
path from the tile's scan_out to the port (11 buffers over the eight
chains) before it joins the chain.

With the path removed the top again routed with no overflow, and the ECO
added 289 hold buffers (no endpoint below zero, all below the 6 ps
margin). The table compares the routed state of the first whole sign-off
with this one.

=======================================  ====================  ====================
Figure                                   First whole sign-off  This run
=======================================  ====================  ====================
chains entering the tiles first          none                  8 of 8
overflow after the route's repair        0                     0
router violations after routing          0                     0 (0 after the ECO)
hold buffers of the ECO                  no ECO                289
setup at SS, flow, extracted             +106.5 ps             +124.3 ps
hold at FF, flow, extracted              +1.2 ps               +9.8 ps
cells                                    19,484                19,934
=======================================  ====================  ====================

Whole sign-off
==============

``signoff run signoff/dpd_actuator.toml -j 8 --record`` ran every check in
both modes in 15 minutes and gave SIGNOFF PASS, with the tile's whole run
standing for its level. The drop analysis is fed at the bump map of the
specification's section 10 (36 bumps a rail, 612 feed points a rail), and
each tile draws the 10.351 mW of its own whole run.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS dpd_actuator: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS  0.15851 ns, u_dsp_regs.u_command.g_group[1].stored[32] to u_dsp_regs.u_response.g_group[0].stored[4]
   hold/func/FF   0.008866 ns, apb_pwdata[18] to u_apb.u_hold.g_group[0].stored[18]
   drop/VDD       1.836 % (at most 2), 12.9 mV at u_lane6
   drop/VSS       1.5691 % (at most 2), 11 mV at u_lane7

The sign-off figures rest on the tile's Liberty views and the SRAM's
typical-only model, so they are estimates for the paths that touch them.
DRC ran its deck on 144 of the die's 720 windows, as the command draws
them, and left 78,032 markers of 13 rules that stock blocks also break
unjudged. The SRAM has no layout and is read as its LEF pins.

The project's own checks on this layout all passed (``make own-checks``):

=================================  ==================================
Check                              Figure
=================================  ==================================
flat setup, SS                     +26.8 ps, inside a tile
flat hold, FF                      +7.8 ps
flat insertion delay, SS           442.7 ps (limit 595)
flat skew, SS and FF               73.1 and 46.1 ps (limit 100)
flops behind clock gates           98.22% through the hierarchy
SLVT cells                         24.90% through the hierarchy
scan shift                         9 chains, 12,912 flops, 0 bits wrong
four-state reset                   0 unknown control outputs, 3 seeds
=================================  ==================================

The first form of the flat skew took the timer's skew between related
registers, which also counts clock-gating checks, and read 168.5 ps, 169.1
ps on this layout, between u_advance.adv and the clock pin of a broadcast
clock gate. The check now takes the arrivals at register and SRAM clock
pins at the rising edge, with derates and less the derate of the stem that
all of them share.

Rebuild from a clean checkout
=============================

``make signoff THREADS=8`` ran on a fresh clone of commit b897218 with an
empty HOME in 24.5 minutes. It rebuilt both levels from synthesis to GDS,
ran the whole sign-off of the tile and then of the top, and the own
checks. The routed DEFs of both levels were identical to the ones signed
off above. The GDS files differ only in their header's date.

.. code-block:: text

   SIGNOFF PASS dpd_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dpd_actuator: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed
   PASS  record       19 of 19 items passed
   own-checks: all passed

The clone had no locked limits beside it, so lock was not applicable in
that run. It passed in the whole runs in the working checkout.
