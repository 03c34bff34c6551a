.. ---------------------------------------------------------------------------
.. 2026-12-25-deep-capture.rst : the deep-capture derivative's top
.. ---------------------------------------------------------------------------

=======================
Deep-capture derivative
=======================

The deep-capture derivative captures 4,096 matching input and output
samples in seven ``fakeram_256x128`` SRAMs on a top of its own over eight
low-power tiles as released in 1.4 (specification, section 17). These runs
built it with ``make GRADE=4k``, every flow stage at 8 threads, compared
three floorplan variants after the clock stage, found the cause of the
low-power top's flat skew, settled the spine's keep-outs at global route,
and signed the top off under ``dpd_actuator_4k``.

Every figure below comes from the working build of 2026-12-25 on an empty
build folder, unless a section says otherwise. The seven released levels
were built in the same folder first (``make final-top eco-layout``, ``make
GRADE=1200 final-top``, ``make GRADE=lp final-top``), and their finished
DEFs have release 1.4's checksums (section 7). Sign-off ran with ``-j 8``
for the low-power tile and ``-j 12`` for the derivative's top.

1 The low-power top's flat skew
===============================

Release 1.4's low-power top had 91.3 ps of flat skew at SS (47.8 ps at FF),
against 68.7 ps in the 1.125 GHz part (``make GRADE=lp check-flat``). The
top balances the mean clock arrival of each group of its registers (a
clock gate's registers, a tree's leaves, the tiles' registers behind their
clock pins) up to the latest group with a chain of delay cells. The chain
stopped once the group was within half of the last step of its target. A
step of HB2xp67 RVT is about 53 ps at SS, so a group could stop up to
27 ps short. In the low-power top's clock stage 103 of its 151 groups
stopped early (working run of 2026-12-25 on release 1.4's layout, before
the machine was replaced; the count was read from that run's log and its
folder did not survive). The flow's own clock figures of the rebuilt
low-power top show the same spread: 161.4 ps through the hierarchy after
the tree, 72.4 ps after the chains, 71.2 ps on the finished top (flow
estimates at SS, build/dpd_actuator_lp, this build).

The derivative's chains stop within half the step of the cell that would
go next (``TOP_BALANCE_FINISH``), so that BUFx2 cells finish a group left
short by less than a delay cell. On the chosen floorplan, at the clock
stage:

=======================================  ==============  ===========  ===========  ==================
Run                                      Skew SS / FF    Insertion    Chain cells  Setup SS / hold FF
=======================================  ==============  ===========  ===========  ==================
low-power rule, ``TOP_BALANCE_FINISH=``  71.4 / 45.8 ps  433.1 ps     278          +31.4 / +9.1 ps
chains finished (kept)                   49.4 / 36.9 ps  433.1 ps     481          +34.1 / +9.5 ps
=======================================  ==============  ===========  ===========  ==================

Skew and insertion are the flow's figures through the hierarchy (the top's
registers and the tiles' registers behind their pins) after the clock
stage, both from ``make GRADE=4k variant-figures`` runs in
build/dpd_actuator_4k_nb and build/dpd_actuator_4k. Finishing the chains
takes 22.0 ps off the skew at SS and 8.9 ps at FF, for 203 more cells; the
481 chain cells of the kept run draw 0.634 mW at SS over the whole run
(own analysis at the clock stage, section 2).

In an earlier floorplan of the derivative (hard channel mouths only, in
an earlier build), the tree builder delayed the tree of one
group of the input hold registers for hold (CTS-0957), and the chains then
raised every group by 80 ps, with 942 delay cells in place of 529.
``TOP_TREE_NO_WAIT`` keeps the tree builder from delaying any tree. On the
final floorplan the clock stage with and without the setting wrote the
same DEF (build/dpd_actuator_4k_nw, checksum
1b86116537951c18c1b27eb75eaa6a7e for both), so the setting no longer
changes this layout and stays as a guard.

2 Floorplan variants
====================

The plan stacks two SRAMs in each column at each end, with a band of about
18 um between them, and a single SRAM at the west end. Three variants were
taken through the clock stage, trunk, H-tree and balance chains built, and
through a global route of the clock stage's cells (``make GRADE=4k
TOP=build/VARIANT ... variant-figures``). Power is the top's own cells by
the project's analysis at SS over the whole run, as sign-off counts it
(``make GRADE=4k POWER_STAGE=cts POWER_WINDOW=run power-top``, in
build/checks_4k, build/checks_4k_vB and build/checks_4k_vC), without the
SRAMs' leakage of 0.904 mW, which the SRAMs' share carries.

==============================  =====================  =====================  =====================
Figure                          A: single SRAM in the  B: single SRAM in the  C: as A, band 16 um
                                outer column, 18 um    inner column, 18 um
==============================  =====================  =====================  =====================
die                             454.356 x 191.160 um   454.356 x 191.160 um   459.594 x 189.000 um
aspect, area                    2.377:1, 86,855 um2    2.377:1, 86,855 um2    2.432:1, 86,863 um2
spine centre cut                1,068 nets, 24.8%      1,089 nets, 25.3%      1,113 nets, 26.7%
widest spine cut                1,336 nets             1,243 nets             1,210 nets
west outer column cut           237 nets, 3.0%         232 nets, 6.1%         244 nets, 3.1%
west inner column cut           528 nets, 13.8%        628 nets, 7.9%         554 nets, 15.0%
east inner column cut           673 nets, 17.6%        698 nets, 18.2%        712 nets, 19.3%
east outer column cut           232 nets, 6.1%         228 nets, 5.9%         232 nets, 6.3%
wire length                     583.1 mm               580.5 mm               575.1 mm
global-route overflow           0                      0                      0
insertion SS / FF               433.1 / 254.7 ps       427.1 / 250.6 ps       470.2 / 275.2 ps
skew SS / FF                    49.4 / 36.9 ps         47.7 / 37.8 ps         68.0 / 45.5 ps
setup SS, hold FF               +34.1, +9.5 ps         +31.4, +9.7 ps         +30.5, +9.9 ps
cells                           20,951                 20,775                 21,683
top's own cells, SS, whole run  8.780 mW               8.798 mW               9.033 mW
floorplan check                 passes                 passes                 passes
==============================  =====================  =====================  =====================

A cut counts the nets that cross a vertical line over the core's height,
with their share of the free horizontal tracks; M5 to M7 over an SRAM
count, M4 over an SRAM and M1 to M6 over a tile do not.

Variant A is kept. Variant B is within 2 ps of it in skew and 0.4% in wire,
but its free spot is the south of the inner column beside the tiles, so
clk_dsp, rst_dsp_n and the APB pins stand 27 um in from the die's west
edge rather than at the southwest corner of the plan, the clock trunk
climbs between two SRAM columns, and setup is 2.7 ps worse. Variant C's
lower spine makes the die wider for the same area and moves the tiles
apart: its clock has 37 ps more insertion and 18.6 ps more skew at SS, and
its own cells 0.25 mW more, for 1.4% less wire. Every variant's own cells
were within the 9.0 mW budget after the clock stage, variant C by 0.03 mW
over it.

3 Spine keep-outs at global route
=================================

The released tops keep the spine's rows free within 3 um of each tile row
at the channel mouths. On this outline the coefficient broadcast's repair
buffers lined up in the first spine rows under the tiles' coef_in pins,
chained from tile to tile. Each attempt ran the whole flow to the route
stage, which stops on any overflow after global route:

===================================  ====================================================  ======================
Keep-out (``TOP_TILE_EDGE``)         Global route                                          Run
===================================  ====================================================  ======================
mouths alone (0)                     1 track over: capacity 22, usage 23 at                build/dpd_actuator_4k_e0
                                     (190.95, 125.97) um, 3.1 um under lane 1
mouths and a 3 um edge (3.0)         1 track over: capacity 24, usage 25 at                build/dpd_actuator_4k_e3
                                     (144.21, 125.40) um, 3.7 um under lane 0
mouths and a 6 um edge (6.0, kept)   0 tracks over, 0 edges short                          build/dpd_actuator_4k
===================================  ====================================================  ======================

The spine is 12.96 um taller than its measured cut needs, since the SRAM
stacks set its height, so 6 um at each tile edge costs no room. In an
earlier build, soft blockages over the mouths had let 170 to 320 buffers
into them and overflowed, and hard blockages laid row by row around the
taps replaced them; that build's folders did not survive.

4 The finished top
==================

The kept flow's stages took 122 s from synthesis to the finished top at 8
threads (synthesis 2 s, floorplan 2 s, grid 1 s, placement 13 s, clock
stage 52 s, route 14 s, thresholds and hold repair 17 s, finish 21 s). The flow's figures at each stage were:

==============================  ===============  ===============  ====================  =========
Stage                           Setup SS         Hold FF          Insertion, skew SS    Overflow
==============================  ===============  ===============  ====================  =========
clock stage                     +34.1 ps         +9.5 ps          433.1, 49.4 ps        .
route stage, global routes      +52.4 ps         +10.0 ps         498.2, 48.9 ps        0
routed, extracted               +58.2 ps         +8.2 ps          434.3, 53.8 ps        .
thresholds raised, hold repair  +30.1 ps         +11.2 ps         434.3, 53.8 ps        .
finished                        +25.9 ps         +11.5 ps         434.3, 53.8 ps        .
==============================  ===============  ===============  ====================  =========

Insertion and skew are the flow's through the hierarchy; at FF the
finished top reads 261.9 and 37.2 ps. The router left no violation and no
antenna violation. The finished top has 22,601 cells besides fillers and
taps: 21,078 RVT, 1,743 LVT and 7 SLVT. Its balance chains hold 481 cells,
and hold repair put 1,246 buffers behind the input ports and feeders, 1,471
between registers and 549 into SRAM pins. The spares are 22 groups of 11
cells, one of them in the register-access window.

The floorplan check passed on the placed top (``make GRADE=4k
check-floorplan-top``): die 454.356 x 191.160 um, 2.377:1, 86,855 um2;
widest channel 10.368 um between tiles and 10.152 um from a tile to an SRAM
column; the single SRAM at the north edge of the west outer column; 528
ports on their edges with the outputs in the band from 86.16 to 103.68 um
and clk_dsp below the single SRAM; nine scan chains over 3,188 flops.
``make GRADE=4k check-floorplan-fail-4k`` saw it fail alone on each of two
bad inputs: the outline made 2.100:1 (216.360 um high, 98,304 um2) and the
SRAM u_in_ram2 moved 1.08 um off its column.

On the route stage's global routes (``make GRADE=4k spine-top``) the
spine's centre cut is 1,075 nets, 671 of them the coefficient broadcast,
and its widest span cut 1,337 nets at x 210.33 um. Its most used gcell
column takes 46.1% of M2, 66.6% of M4 and 59.8% of M6, against the 90% of
the plan, with 309, 703 and 1,377 single gcells full.

The pictures runs/img/dpd_actuator_4k_route.png (the finished top, the
SRAMs named in white) and runs/img/dpd_actuator_4k_congestion.png (the
route stage's global route; no gcell is over the adjusted capacity, so
none is marked) come from ``make GRADE=4k pictures-derivative``.

5 Power by group
================

The project's analysis (``make GRADE=4k power-top``) priced the finished
top with the workload's activity on its own netlist. Over the whole run at
SS, as sign-off counts it, it gave 116.029 mW against sign-off's
114.995 mW (+0.90%, ``make GRADE=4k power-compare-top`` passes, every group
within its tolerance); the tiles there are the low-power tile's own
analysis, 8.078 mW each against sign-off's 7.9676 mW. The top's own cells,
without tiles and SRAMs, came to:

=======================================  ============  ===============
Stage                                    Own analysis  Sign-off
=======================================  ============  ===============
clock stage (variant A)                  8.780 mW      .
route stage's repair on global routes    9.085 mW      .
finished, thresholds raised              8.500 mW      8.352 mW
=======================================  ============  ===============

After the route stage's repair the top's own cells stood 0.085 mW over
their budget of 9.0 mW; the thresholds raised on the routed top at a margin
of 30 ps took them to 8.35 mW at sign-off, 0.65 mW under the budget, and
the whole top to 114.995 mW, 1.0 mW under the limit of 116.0 mW.

By group over the steady window of the workload (2,225.2 to 9,394.1 ns),
in which the stream is unbroken, at SS and TT:

=================================  ======  =========  =========
Group                              Cells   SS mW      TT mW
=================================  ======  =========  =========
eight tiles (own runs)             8       82.599     99.788
seven SRAMs (6 mW each, leakage)   7       42.902     42.902
repair buffers                     10,529  4.502      5.615
scan flops                         3,188   2.454      3.086
clock tree buffers                 443     1.476      1.825
clock balance delay cells          481     0.636      0.800
hold buffers, three kinds          3,266   0.592      0.750
clock gates                        167     0.224      0.262
logic and the rest                 .       0.382      0.466
total                              .       135.767    155.494
=================================  ======  =========  =========

The steady window's power is 17% above the whole run's at SS, since the
whole run includes reset and coefficient loading.

6 Sign-off and own checks
=========================

The low-power tile's own whole run came first, since the derivative's
configuration names it, and ended as release 1.4's::

    SIGNOFF PASS dpd_lane_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The derivative's top, whole with ``--record`` (which wrote its 17 figures
to runs/signoff.csv), then with ``--release`` in a folder of its own::

    SIGNOFF PASS dpd_actuator_4k: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dpd_actuator_4k: 30 passed; not applicable: frozen, antenna, rebuilt, faults

===========================  =====================================================
Figure                       dpd_actuator_4k, whole run
===========================  =====================================================
clk_dsp period               888.8 ps
setup at SS                  +24.1 ps (func; shift +4,134.7 ps)
hold at FF                   +10.9 ps (func and shift)
power at SS                  114.995 mW (tiles 63.741, SRAMs 42.902, own cells 8.352)
drop at SS                   1.361% VDD (8.58 mV, under u_lane7), 1.434% VSS (9.03 mV)
throughput                   9.0009 GS/s, 8 samples per cycle
die                          454.356 x 191.160 um, 86,855 um2
synthesized cells            7,710, 3,188 registers
wire length                  530.8 mm, 0 router violations
testbench                    16 of 16 runs on RTL, 24 of 24 on netlists
coverage                     lines 100%, branches 98.73%
mutants caught               100%, control mutants 100%
drc                          0 violations in 184 of the die's 920 windows
===========================  =====================================================

The own checks (``make GRADE=4k own-checks``) then ran on the top and all
passed. A first run failed the reused tile's SDC view check: under
``GRADE=4k`` the tile's reference constraints lacked its input hold
budgets, which its own grade sets. The derivative's settings now carry
them (``LANE_PORT_HOLD``, which the top's flow does not read: the rebuilt
top's DEF, GDS, netlists and SPEF kept their checksums), and the second
run passed every check:

===============================  ============================================================
Check                            Result
===============================  ============================================================
gated                            98.27% of flops through the hierarchy (tile 100%, top 92.79%)
SLVT                             5.48% through the hierarchy (tile 6.38%, top 7 cells, 0.03%)
utilization                      tile 58.49% at the floorplan, top 52.16%
reset                            0 unknown control outputs in 3 seeds
scan                             9 chains, 13,332 flops, every one flushed with 0 bits wrong
flat func at SS                  setup +10.4 ps, hold +27.3 ps, insertion 446.1 ps, skew 73.4 ps
flat func at FF                  setup +207.2 ps, hold +9.7 ps, insertion 266.1 ps, skew 45.4 ps
flat shift at SS and FF          hold +27.3 ps and +9.7 ps
views                            every check of the LEF, Liberty, timing models and SDC of both levels
closure figures                  enable and broadcast in one cycle, worst setup +34.8 ps (coefficients into lane 4), hold +45.2 ps, inputs into the adv copies +34.7 ps
===============================  ============================================================

Flat hold at FF is +9.7 ps in both modes through the reused tiles, whose
input hold budgets of 22 to 64 ps were taken from the released top's
launch times: the derivative's top keeps every tile input's hold, so no
budget is broken and none is mended.

7 Released levels
=================

The seven released levels, built in the same folder before the
derivative's top, have release 1.4's DEF checksums:

====================================  ================================
DEF                                   MD5
====================================  ================================
build/dpd_lane/final.def              abf9607b55895f32054ee2c833bf135d
build/dpd_actuator/final.def          03d1328c213ffb0ec5dc671e54de6c22
build/dpd_actuator_eco/final.def      dc480f0d048772b2c08b82a1da34daa7
build/dpd_lane_1200/final.def         8d397816295322dbce45f8cfa81c76c1
build/dpd_actuator_1200/final.def     30c3396fd2ada1aa6dfabacd1aec6333
build/dpd_lane_lp/final.def           179641520840658793313b6348048eec
build/dpd_actuator_lp/final.def       d2aa488693092fcf421089fb3bc92968
build/dpd_actuator_4k/final.def       7ebd7c9cef88d2b556c251ca51851fd1
====================================  ================================

The last row is the derivative's top, built twice in this folder with the
same checksum.

8 Not checked
=============

* The drc check ran the deck on 184 of the top's 920 windows in the whole
  run; the draws with other seeds are recorded with release 1.5.
* ``fakeram_256x128`` has no layout and a typical view only, so it is an
  empty cell in the GDS and paths through it are estimates; its 6 mW is the
  specification's figure, not a measurement.
* The sign-off rtl check proved 13,855 of 13,857 compare points; two bits
  of u_dsp_regs.u_response.g_group[1] rest on 20,000 random cycles.
* Flat setup at SS has 10.4 ps in hand, against 20.0 ps in the low-power
  top, and the top's own cells were 0.085 mW over their budget after the
  route stage's repair, before the thresholds were raised.
* The variants were compared by the flow's clock figures after the clock
  stage, not by flat timing; only the kept variant was taken to sign-off.
* Three figures of section 1 and 3 (103 of 151 groups early, the tree
  delayed by 48 ps with 80 ps more insertion, 170 to 320 buffers in soft
  mouths) come from runs of an earlier build, whose folders
  were lost with the machine; the runs of this build reproduce the skew
  cause and the keep-out attempts, not those counts.
* In the mutants check of the whole run, the sign-off command set one
  control mutant (102) aside by its rule, without proof, as one that
  changes only a RAM's idle pins, unused reads, order of words or scan
  mode, and proved one other equivalent. The project's own proof of mutant
  101 (``make check-mutant-101``) covers the frozen and the ECO's RTL only
  and was not run on the derivative's.
