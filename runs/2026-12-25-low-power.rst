.. ---------------------------------------------------------------------------
.. 2026-12-25-low-power.rst : the low-power revision of the 1.125 GHz part
.. ---------------------------------------------------------------------------

============================
Low-power revision
============================

The low-power revision builds the 1.125 GHz part again with less power at
SS on the sustained workload, with the function, clocks, outline, pins,
SRAM places, bump map, grid and spares of release 1.2 (specification,
section 16). These runs measured release 1.3's layout by group, closed the
tile at 7.9676 mW and the top at 93.31 mW, and signed off both levels under
``dpd_lane_lp`` and ``dpd_actuator_lp``. The flow ran with ``make
GRADE=lp``, its stages at 8 threads; sign-off ran with ``-j 8`` (tile) and
``-j 10`` (top), and ``--only power`` runs with ``-j 4`` or ``-j 8`` in
folders of their own.

1 Power of release 1.3 by group
===============================

``make power-measure`` and ``make power-compare`` (scripts/README.rst,
section 6) priced release 1.3's 1.125 GHz tile and its ECO'd top with the
workload's activity on each stage's own netlist. Over the whole run at SS,
as sign-off counts it, the analysis gave the tile 8.9656 mW against
sign-off's 8.8568 mW (+1.23%) and the top 102.786 mW against 101.786 mW
(+0.98%). Internal and leakage power agree within 0.2%, and switching is
2.7% higher. With sign-off's own extraction in place of the flow's SPEF the
tile came to 8.8591 mW (+0.03%), so the difference is the two extractions'
wire capacitance. The step holds the total to 2.0% and each group to 3.0%
or 10 uW, and fails on three bad inputs (activity from the wrong scope, a
cut SAIF, a window that does not match).

The tables below use the steady window of the workload (2,225.2 ns to
9,394.1 ns), in which the stream is unbroken. Its power is 29% above the
whole run's, which includes reset and coefficient loading. The tile's
figures by stage at SS and TT were:

============  ==========================  =======  =======
Stage         Wires                       SS mW    TT mW
============  ==========================  =======  =======
place         placement estimate, ideal   10.308   11.924
cts           placement estimate          11.184   12.973
route_global  global routes               11.554   13.272
final         extracted                   11.435   13.124
============  ==========================  =======  =======

The finished tile by group at SS (steady window) was:

==================================  ======  ========
Group                               Cells   SS mW
==================================  ======  ========
logic of T6 (Booth rows, CSA)       7,023   2.839
logic of T8 (square and gain)       5,465   2.791
scan flops                          1,268   2.562
repair buffers                      941     1.229
clock tree buffers                  125     0.741
clock gates                         44      0.431
hold buffers from input ports       1,262   0.164
hold buffers between registers      451     0.101
leakage, LVT / SLVT                 14,773  0.118 / 0.213 (3,517 SLVT)
==================================  ======  ========

The top at SS over its steady window was 124.33 mW (TT 140.04 mW): eight
tiles at 11.435 mW, the SRAMs at 21.90 mW and its own cells at 10.95 mW,
of which repair buffers 4.42 mW (8,423), scan flops 2.61 mW, clock tree
1.40 mW, clock balance cells 0.77 mW (538), and hold buffers 1.13 mW (1,303
behind the input ports and feeders, 392 into SRAM pins, 2,028 between
registers).

2 Tile
======

The tile keeps the release's synthesis (15,538 cells, start 58.49% of the
fixed core). Each lever was added on its own and measured with the power
check of sign-off on the finished tile (``--only power``, whole run), since
the own analysis was being written at the time; the own analysis at the
route stage followed for the kept attempts (section 4).

=====  ===============================================================  =======  ========  =====
Run    Change                                                           mW       Setup ps  SLVT
=====  ===============================================================  =======  ========  =====
1.3    release 1.3                                                      8.857    +48.0     19.4%
1      thresholds after the clock stage on global-route parasitics,     8.673    +44.1     15.2%
       margin 40 ps, RVT where the slack exceeds it by 60 ps or more
2      margin 25 ps, RVT down to 15 ps over it, clock gates LVT         8.409    +31.8     11.9%
3      margin 15 ps, clock leaf buffers from BUFx2 to BUFx6f            8.271    +27.6     10.8%
4      useful skew of 40 ps in the tree, clock gates held from SLVT     .        .         11.2%
5      clock gates held from SLVT, sizing down after the thresholds     8.346    .         11.2%
6      sizing down alone                                                .        +23.9     11.1%
7      launch-side port hold budgets in both modes                      8.228    +25.5     11.3%
8      thresholds raised on the routed tile, steps, margin 30 ps        8.114    +25.5     9.9%
9      the same, one cell at a time with a 10 ps allowance              8.112    +25.5     9.5%
10     the same, each swap timed again and kept above the margin        8.036    +25.5     8.1%
11     routed margin 25 ps                                              7.988    +30.2 s   7.2%
12     buffers on the 61 inputs left with none                          8.011    +24.2     7.2%
13     routed margin 20 ps                                              7.968    +25.8 s   6.4%
=====  ===============================================================  =======  ========  =====

Setup is the flow's routed figure at SS, or sign-off's where marked s.
Run 4's thresholds stopped at -21 ps with the clock gates kept off SLVT
and gained nothing, and run 5 was worse than run 3, so both were dropped.
Run 6's sizing cut 253 cells but moved the global-route estimates of
neighbouring nets, the route stage then gave back 84 SLVT cells and 410
RVT cells to LVT, and the finish stopped on a wiring loop of a clock net
on M1, so sizing stays off (``LANE_SIZE_DOWN``). Run 11 passed every
check but one in a whole sign-off run: four nb_lead_in inputs reached
logic with no buffer, since hold repair no longer put one there (run 12
mends that).

The thresholds of run 13, the kept flow, moved as below. The threshold
stage after the tree made every SLVT cell LVT (setup -162.2 ps on global
routes), gave SLVT back to 1,855 cells over 17 rounds up to +11.9 ps, and
made 5,999 cells RVT in steps where the slack allowed, 731 of those of
the last step taken back. The
route stage's repair, held from threshold swaps, made 130 RVT cells LVT
and 31 SLVT (limit 300), at +24.3 ps on global routes. On the routed tile,
timed on extracted parasitics, 2,984 cells went one threshold higher (SLVT
to LVT, then LVT to RVT), each kept only if its slack stayed above 20 ps,
none taken back for slew or load.

==============  ========  =======  =======  ==========  =========
Stage           SLVT      LVT      RVT      Setup SS    Hold FF
==============  ========  =======  =======  ==========  =========
place           24.5%     .        0        .           .
thresholds      11.4%     8,602    5,999    +11.1 ps    .
cts             11.0%     .        .        -2.7 ps     +10.0 ps
route_global    11.1%     8,713    6,411    +24.3 ps    +10.4 ps
routed, raised  6.4%      7,307    8,740    +20.0 ps    +9.7 ps
==============  ========  =======  =======  ==========  =========

The port hold budgets (constraints/dpd_lane/port_hold_lp.sdc, ``make
hold-budgets``) come from release 1.3's flat timing at FF with early
derates. The earliest arrivals after each tile's reference clock were the
same in both modes: adv_in 56.04 ps, coef_in 49.88 ps, nb_lag_in 37.74 ps,
nb_lead_in 79.74 ps and x_in 52.42 ps, and the budgets are 41, 34, 22, 64
and 37 ps. The margin of 15 ps covers the most by which the tile alone read
better than flat on these layouts (5.2 ps) and on the 1.2 GHz grade's,
where both levels were built again (12.6 ps). Shift mode gets the same
budgets, since the scan flops time their data inputs there too and its
flat arrivals were measured equal. Hold buffers fell from 1,713 to 601,
and 61 inputs took a port buffer.

``dpd_lane_lp`` signed off with SIGNOFF PASS (27 passed): setup +25.8 ps
at SS, hold +9.4 ps at FF, 7.9676 mW, drop 0.360% (VDD) and 0.248% (VSS),
with the power goal of at most 8.0 mW met by 0.03 mW.

3 Top
=====

The top is built from the patched RTL on the low-power tiles' views, with
RVT cells in every session, the neighbour-net chains rebuilt as in the
1.2 GHz grade, and thresholds raised on the routed top at a margin of
30 ps ahead of the hold repair on extracted wires. The balance of the
top's registers into the tiles' window stays (DR-27). Its delay cell was
chosen at global route:

====================  ===========  ========  ==============================
Delay cell            Cells        Overflow  Note
====================  ===========  ========  ==============================
BUFx2 LVT (release)   538          0         release 1.3
HB2xp67 LVT           312          1         (295.8, 63.3) um, capacity 26
HB3xp67 LVT           216          1
HB1xp67 LVT           530          2
HB2xp67 RVT           210          0         kept
====================  ===========  ========  ==============================

With HB2xp67 RVT alone, the port registers' clock arrivals spread by
49.8 ps against sign-off's port skew limit of 44.4 ps (u_output.u_o1 group
1 at 439.6 ps, mean 389.7 ps), since each cell overshoots by up to half of
its step. The chains now end in BUFx2 cells once less than one delay cell
is missing, which gave 280 cells (HB2xp67 RVT and BUFx2) and passed. On
the routed top 1,738 cells went to a higher threshold, and 18,270 of its
19,683 cells are RVT.

``dpd_actuator_lp`` signed off with SIGNOFF PASS (29 passed): setup
+26.6 ps at SS, hold +14.4 ps at FF, 93.31 mW with the eight tiles at
7.9676 mW, drop 1.344% (VDD) and 1.437% (VSS), 9.0009 GS/s. The global
route had no track over the adjusted capacity.

The own checks passed on the low-power top (``make GRADE=lp own-checks``):
flat setup +20.0 ps at SS and hold +9.7 ps at FF in both modes, insertion
446.8 ps, skew 91.3 ps at SS and 47.8 ps at FF, gated 98.22%, SLVT 5.58%
through the hierarchy (tile 6.38%, top 0.08%), start 58.49% and 52.54%,
nine scan chains with no bit wrong, reset with no unknown in three seeds,
every view check, and the closure figures. ``make GRADE=lp check-dropin``
found both levels equal to the 1.125 GHz part, and ``make GRADE=lp
check-bumps`` held the bump map to the top's M9 straps.

The pictures runs/img/dpd_lane_lp_vt.png and dpd_actuator_lp_vt.png show
the finished levels with SLVT cells in green, LVT in yellow and RVT in
cyan, fillers and taps left out (``make GRADE=lp pictures-grade``). The 1.2
GHz grade's SLVT pictures were drawn again the same way: before, its top's
18,712 SLVT fillers showed as long bars in the spine.

4 Power of the revision by group
================================

The same analysis on the finished low-power levels, steady window:

============================  ======  ======  ======  ======
Group                         1.3 SS  LP SS   1.3 TT  LP TT
============================  ======  ======  ======  ======
tile, place                   10.308  10.570  11.924  12.024
tile, cts                     11.184  10.513  12.973  12.467
tile, route_global            11.554  10.789  13.272  12.784
tile, final                   11.435  10.325  13.124  12.474
top, final                    124.33  113.94  140.04  133.47
top, own cells                10.95   9.44    13.14   11.78
============================  ======  ======  ======  ======

In the finished tile at SS, scan flops fell from 2.562 to 2.231 mW, repair
buffers from 1.229 to 1.171 mW, clock tree buffers from 0.741 to 0.664 mW,
hold buffers from 0.265 to 0.081 mW, and the logic of T6 and T8 from 5.630
to 5.207 mW. Leakage fell from 0.331 to 0.128 mW. At the top, the balance
cells fell from 0.771 to 0.378 mW, repair buffers from 4.417 to 4.162 mW
and hold buffers from 1.133 to 0.720 mW (into SRAM pins 151 cells in place
of 392, since each RVT buffer gives more delay).

The kept attempts of the tile, priced by the same analysis after the
route stage's repair on global routes (steady window, SS; ``make GRADE=lp
LANE=... power-lane POWER_STAGE=route_global`` on a copy of each attempt's
build), were:

=====================  ======================================  ========
Run (section 2)        Change                                  mW
=====================  ======================================  ========
1.3                    release 1.3                             11.554
2                      margin 25 ps, RVT to 15 ps              10.996
3                      margin 15 ps, small clock leaves        10.830
7                      port hold budgets                       10.774
10, 12, 13             unchanged before detailed routing       10.774, 10.789, 10.789
=====================  ======================================  ========

Runs 1, 8, 9 and 11 were not priced by it, and no attempt was priced at
placement or after the clock stage but the final one (table above).

The route stage's repair on global routes is where the plan judges
power. There the tile stood at 10.79 mW over the steady
window and 8.44 mW over the whole run (``make GRADE=lp power-lane
POWER_STAGE=route_global POWER_WINDOW=run``), over the 8.0 mW target even
after the analysis's 1.2% over sign-off is taken off. The thresholds
raised on the routed tile gave the rest, so the target was reached only
after detailed routing, with 0.03 mW in reserve.

Both configurations also passed their release bars (``make GRADE=lp
release``: ``dpd_lane_lp`` 28 passed, ``dpd_actuator_lp`` 30 passed). The
drc check of both levels ran twice more alone, with ``--seed 1`` and
``--seed 2``, each with its own ``--out``. Windows are counted by the
10 um cell that holds the middle of each window's shapes:

=================  =========  ========  ====================  ============
Level              Draw       Windows   Shared with default   Violations
=================  =========  ========  ====================  ============
dpd_lane_lp        default    36        36                    0
dpd_lane_lp        seed 1     36        33                    0
dpd_lane_lp        seed 2     36        31                    0
dpd_actuator_lp    default    155       155                   0
dpd_actuator_lp    seed 1     155       84                    0
dpd_actuator_lp    seed 2     155       90                    0
=================  =========  ========  ====================  ============

The three draws of the tile cover all 42 of its windows, and those of the
top 268 of its 774.

The released levels were built again from clean clones of commits 743c82f
and a06026c (``make final-lane final-top eco-layout`` and the same with
``GRADE=1200``, 340 s), and their finished DEFs kept release 1.3's
checksums: abf9607b... (tile), 03d1328c... (base top), dc480f0d...
(ECO'd top), 8d397816... (1.2 GHz tile), 30c3396f... (1.2 GHz top).

5 Mutant 101
============

A clean rebuild of release 1.3 had reported survivor 101 of the top's
control mutants (``execute`` held at 1 in ``execute & is_memory``, the
memory_read logic of dsp_regs), 19 of 20 caught, where the release records
give 20 of 20. The mutant keeps the capture SRAMs reading the last row
while the register block is idle. ``make check-mutant-101`` proves that it
changes none of the 74 signals that dsp_regs and top_capture send to the
rest of the top, for the frozen RTL and the patched copy (SBY, abc pdr, 18
and 23 s), and the same proof fails on a harmful mutant (``is_memory``
held at 1). A side-by-side simulation of the whole top with the mutated
copy, 20,000 APB accesses in each of four seeds, gave no port difference.
The sign-off check sets such a mutant aside by rule after a proof that took
23 to 39 s of CPU in the stored runs against a 48 s limit, so on a loaded
machine it may stay a survivor. Both verdicts clear the bar of 14, so no
test was added (DR-31). The low-power top's run set it aside and read 20
of 20.

6 Not checked
=============

- The release run of all seven configurations from a clean clone was not
  made in these runs (it followed as runs/2026-12-25-release-1.4). 506 of
  the low-power top's 774 drc windows were not run through the deck in
  these runs (324 after the further draws of release 1.4's record).
- The proof of mutant 101 holds scan_en low; scan_en high was not proven.
- The TT figures are the own analysis's, not sign-off's. The SRAM has a
  typical-only view, so its power is the same at SS and TT.
- Flat skew at SS rose from 68.7 ps to 91.3 ps against 100 ps.
- Synthesis settings that copy the Booth select drivers were not tried:
  the buffers that repair puts on the tile's nets form 519 small trees of one
  to eight buffers, the largest on two SDFHx4 registers of T5, with no
  single fan-out that a copy would serve.
