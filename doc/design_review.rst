.. ---------------------------------------------------------------------------
.. design_review.rst : findings against the plan and their fixes
.. ---------------------------------------------------------------------------

==========================
Design review of the plan
==========================

1 Findings
==========

Each finding below came from reading the plan against the requirements,
and each was shown with a concrete failing case. The fix is
part of the specification, and the last column names the testbench run or
flow run that covers it. Testbench runs are named by their ``+test`` value
(see the testbench README), flow runs by their record under ``runs/``.
The spare cells and the metal-only ECO had the same kind of review, which
gave findings DR-16 to DR-22, the 1.2 GHz speed grade gave DR-23 to
DR-25 (section 3), the low-power revision DR-26 to DR-30 (section 4) and
the deep-capture derivative DR-32 to DR-35 (section 5). DR-31 records a
mutant whose verdict moved between runs.

======  =====================================================  ========  ===========================================================  ===========================================
Id      Failing case                                           Severity  Fix                                                          Covered by
======  =====================================================  ========  ===========================================================  ===========================================
DR-01   cd = 1.0 alone, step to I = 0.5: a receive register    high      Every neighbour value crosses exactly one register, the      bench ``cross`` (cg alone, cd alone, every
        in every tile took the neighbour's previous vector,              receiver's T5. Lane 7's lead takes lane 0's T3 export, lane  lane, both vector boundaries)
        giving 0.5 where the model gives 0.625                           0's lag a top history register (specification 5.2)
DR-02   rst_dsp_n in mid-traffic with adv low: A1, A2 and      high      adv is held at 1 during reset and a 16-cycle flush, A1 and   bench ``reset_dsp``, ``reset_both``; the
        history kept pre-reset data behind their gates                   history load zeros, valid bits are 0 (specification 6.3)     four-state reset check
DR-03   A capture read during a transmit-off slot returned     high      SRAM gates and their address and enable flops are enabled    bench ``capture`` (reads with tx_on low and
        the last row written, because the SRAM clock sat                 by a capture write or a pending read, never by adv alone     with in_valid low)
        behind the adv gate
DR-04   About 440 east-west wires at TAPS = 1 and 580 at       high      Spine height set by the widest cut at no more than 80% of    first top-level global route, congestion map
        TAPS = 2 overflowed a 20 um spine                                the adjusted M4 and M6 tracks (specification 9)              under ``runs/``
DR-05   Skew of 114 ps and insertion of 588 ps once the 5%     high      Budgets of 520 ps insertion without derates (546 ps          flat timing script, every corner
        derates on unshared branches are counted                         derated) and 89 ps skew (specification 10)
DR-06   15 registers from A0 to O1 give a latency of 14, not   medium    L = 14 from A0 to O1. A valid bit and a capture mark move    bench ``workload`` (latency of every
        16, so out_valid and capture rows were misaligned                with each vector (specification 5.1)                         sample), ``capture`` (row pairing)
DR-07   presetn cut a write after the clk_dsp half had done    medium    The outcome is defined by whether the clk_dsp half sampled   bench ``reset_dsp``, ``reset_apb`` (a reset
        it, so the write landed while the master saw no                  the request (interface, section 6)                           in each cycle of a write, read and swap)
        completion
DR-08   Accesses near reset edges could hang or complete       medium    Windows stated in pclk cycles, apb_pready resets low, an     bench ``reset_dsp``, ``reset_apb`` (access in
        without effect                                                   access phase is decoded without its setup phase              the first cycle after each reset)
DR-09   With scan_en held in every SDC, no flow stage timed    medium    The flow SDC leaves scan_en and scan_mode free. The func     sign-off in the shift mode at the fast corner;
        or repaired scan chain hold                                      and shift SDCs serve sign-off                                scan shift simulation
DR-10   A tile of 3,000 um^2 gives a die too short for four    medium    The die stays at least 4 x 42 um plus the pin window tall,   floorplan check in CI
        stacked output SRAMs                                             or the SRAMs stand as two stacks of two
DR-11   The cell setting was read as a synthesis limit         medium    The setting stays at twice the planned count, and            sign-off size check at each level
                                                                         synthesis may hold 1.5 times the setting
DR-12   A vector accepted before a long transmit-off slot      low       Latency is 14 cycles on an unbroken stream and constant      bench ``gaps`` (latency in accepted vectors)
        leaves thousands of cycles later                                 in accepted vectors. The integration notes state the
                                                                         burst tail
DR-13   SWAP_VECTOR taken at the select flip was about four    low       SWAP_VECTOR names the first vector on the new set, V - 4     bench ``swap``
        vectors high                                                     (specification 6.1)
DR-14   Moving the four adv copies east, towards the middle    medium    The copies stay where the placer balances both sides. The    ``make closure-figures`` (input ports into
        tile columns, moves the long wire onto the path from             closure figures give the slack from each port to each copy   the copies), runs/2026-12-23-reshape
        in_valid and tx_on, which has 356 ps of input delay              at SS (integration notes, section 4)
DR-15   The last gcell over the adjusted capacity (release     medium    The lag inputs from two tiles away stand on the spine edge   route stage log (0 tracks over the adjusted
        1.0) lies in the mouth of the channel between lanes              of the tile. The spine report lists the nets of every such   capacity), ``make spine-top``,
        5 and 4, with no tile pin in it: coefficient wires               gcell, and the route stage stops on any track over the       runs/2026-12-23-reshape
        along the tile row's edge met neighbour nets turning             adjusted capacity (specification 9)
        down into the channel
DR-16   A spare flop kept by dont_touch stops the clock tree   high      Spare groups hold combinational cells only, and the ECO      clock tree stage and ``make check-scan`` on
        builder. A free one with its clock tied fails the                needs no register (specification 9.1)                        the base with spares
        scan checks (no scan flop, on no chain), one made a
        scan flop before the stitch breaks its chain with a
        dead clock, and a register used later adds a sink to
        the clock tree that the ECO must keep
DR-17   Every sign-off configuration includes the locked       high      The ECO's limits file is locked with the same limits as the  lock check of the ECO's sign-off run
        limits file of its own name, and only the tile's and             top's (specification 14.4)
        the top's were locked, so ``dpd_actuator_eco`` failed
        its lock check and the hand-off top could never be
        signed off
DR-18   A 20 um grid over the top region gives about 77        low       40 um at the top with one more group in the register-access  ``make check-utilization``; spare count in
        groups, 3.6% of the top's own cell area                          window, 20 um in the tile. The utilization start is judged   runs/2026-12-24-spares
                                                                         at the floorplan, before spares, and the figure with spares
                                                                         is reported beside it (specification 9.1)
DR-19   A STATE clear executed after the capture ends, or      low       The interface states that outcome, and that CAPTURE_BUSY     ECO testbench, clear after the end (``make
        again after presetn cut its transfer, clears that                low marks the end (interface, section 5)                     eco-bench``)
        completion, so CAPTURE_BUSY and CAPTURE_DONE both
        read 0. The end-wins rule covers only the same edge
DR-20   The router's database cannot be read by the open       low       The start is the base's routed top DEF, written after fill,  frozen check of the ECO's sign-off run
        tools that sign-off runs, which take DEF, so a frozen            so that fill is compared as well (specification 14.4)
        start given as the database fails the frozen check
DR-21   With the register change only in a patch in eco/, the  low       The interface describes STATE after the ECO and states that  reading of the interface document against
        repository would still describe STATE as read-only               the base refuses the write. Only RTL and testbench changes   the ECO testbench
        and refused on a write, while the hand-off top                   are patches
        accepts the write
DR-22   The change lies in the clk_dsp register block and the  low       One spare group inside the register-access window. The       wire lengths in the ECO's run record and
        capture state. On a 20 um grid a cell can be 14.1 um             capture flops are served by the grid (specification 9.1)     its sign-off timing
        from every group, so a reach of 10 um cannot be
        promised
======  =====================================================  ========  ===========================================================  ===========================================

2 Second review
===============

A second reading of the plan gave four more cases. Each held against the
plan and is settled in the specification.

======  =====================================================  ========  ===========================================================  ===========================================
Id      Failing case                                           Severity  Fix                                                          Covered by
======  =====================================================  ========  ===========================================================  ===========================================
SR-1    The top's drop analysis had power for the SRAMs only,  high      Each tile counts with its own measured power at its supply   top-level ``ir`` check, with each tile
        not for the eight tiles                                          pins, and an analysis without it is invalid (10)             at its own run's 10.35 mW (power.macro_mw)
SR-2    At the end of reset, adv was still 1 for one edge, so  high      The A1 load that follows the last forced advance loads       bench ``reset_dsp`` (non-zero in_data during
        A1 took the vector on in_data, never accepted                    zeros (specification 6.3)                                    reset, lane 0 history checked)
SR-3    A second arm during a capture restarted the row        medium    An arm is refused with PSLVERR until the capture's last      bench ``capture``
        counters and misaligned input and output rows                    output row is written (specification 6.2)
SR-4    A swap before the first vector after reset gave        low       SWAP_VECTOR reads 0 when V - 4 points before vector 0        bench ``swap``
        SWAP_VECTOR = 0xFFFC                                             (specification 6.1)
======  =====================================================  ========  ===========================================================  ===========================================

3 Review of the 1.2 GHz speed grade
===================================

The plan of the 1.2 GHz grade (specification, section 15) was read against
the requirements and the locked limits of ``dpd_lane_1200`` and
``dpd_actuator_1200``. Three findings came of it.

======  =====================================================  ========  ===========================================================  ===========================================
Id      Failing case                                           Severity  Fix                                                          Covered by
======  =====================================================  ========  ===========================================================  ===========================================
DR-23   The period falls by 55.5 ps. The tile alone had        high      Flat timing at SS judges the tile's change. The tile's own   ``make flat-paths`` at 833.3 ps on the
        +48.0 ps and would miss by 7.5 ps, but flat through              target is at least +20 ps at SS. The worst flat paths at     release layout, ``make GRADE=1200
        both levels the release had +36.3 ps and would miss              the new period were listed before any change, inside the     flat-placed`` at the tile's clock stage,
        by 19.2 ps, so a change sized to the tile's own                  tiles and from the top's registers into them                 ``make GRADE=1200 check-flat`` on the
        report could pass ``dpd_lane_1200`` and fail flat                                                                             routed grade (runs/2026-12-24-grade-1200)
DR-24   The outline is fixed by the drop-in rule. The tile     medium    The release's synthesis settings with only the period        ``make GRADE=1200 check-utilization``
        starts at 58.49%, so its cells may grow by 0.87%                 changed; the speed from threshold voltage (SLVT on the       with the start band of one point
        before the start leaves the 57% to 59% band, and a               cones that need it, same footprint), placement and the       (runs/2026-12-24-grade-1200)
        synthesis for a shorter period commonly adds more                clock tree. A netlist whose start leaves the band is not
                                                                         taken
DR-25   A missed 1.2 GHz grade on the pending list, with one   medium    Pending rows name only the 1.2 GHz configurations, which     the release run of release 1.3 with the
        ``make signoff`` that stops on it, would leave no                then end SIGNOFF OPEN; the release bars run only for         verdict of each of the five
        clean verdict, and the README could read as if the               configurations whose run ended SIGNOFF PASS; the README      configurations (runs/2026-12-24-release-1.3)
        1.125 GHz part were no longer signed off                         gives the verdict of each grade
======  =====================================================  ========  ===========================================================  ===========================================

4 Review of the low-power revision
==================================

The plan of the low-power revision (specification, section 16) was read
against the requirements, the locked limits of ``dpd_lane_lp`` and
``dpd_actuator_lp`` and the power of release 1.3 by group. Five findings
came of it, and a sixth from a clean rebuild of release 1.3.

======  =====================================================  ========  ===========================================================  ===========================================
Id      Failing case                                           Severity  Fix                                                          Covered by
======  =====================================================  ========  ===========================================================  ===========================================
DR-26   The plan asked 9% at both levels, a top of 93.0 mW.    high      The top's target follows from the split: eight tiles at      power goals of ``dpd_lane_lp`` and
        With eight tiles at 8.0 mW and 21.9 mW of SRAMs, the             8.0 mW, the SRAMs' 21.9 mW and about 8.0 mW of own cells,    ``dpd_actuator_lp``; power by group before
        top's own cells would have to fall from 9.03 to                  at most 94.0 mW. The tile stays at 8.0 mW                    and after (runs/2026-12-25-low-power)
        7.1 mW, 21%, of which 1.78 mW cannot go (DR-27,
        DR-29)
DR-27   Taking out the top's 538 clock balance cells would     high      The balance latency stays, built from HB2xp67 RVT delay      ``make GRADE=lp check-flat``: flat skew and
        leave its registers about 85 ps early against the                cells (210 of them) finished by BUFx2 within one step of     hold at SS and FF in both modes, and
        tiles', flat skew near 120 ps against 100 ps, and                the target; flat skew and hold measured after each clock     sign-off's port skew of ``dpd_actuator_lp``
        top-to-tile hold at FF about 45 ps shorter                       change (specification 16.6)                                  (runs/2026-12-25-low-power)
DR-28   Thresholds chosen at placement are taken back by the   medium    Thresholds are chosen after the clock stage on propagated    thresholds and power at each stage of the
        later repair: in the 1.2 GHz grade SLVT rose from                clocks with global-route parasitics; later repair keeps      tile (runs/2026-12-25-low-power)
        10.1% to 19.5% of the tile's cells after the point               them and may make at most 300 cells SLVT, each counted;
        where power would have been judged                               power is judged after the route stage's repair
DR-29   A minimum input delay above 0 on the top's ports       medium    The top's port minimums stay 0 as locked, its SRAM and       sign-off port and hold checks of
        breaks the locked budget, and the SRAM inputs and                feeder hold buffers stay. Launch-side budgets apply only     ``dpd_actuator_lp``; flat hold at FF in
        input feeders need their hold buffers at FF                      to the tile's inputs, which only the top's registers and     both modes
                                                                         other tiles drive
DR-30   LP port budgets written into the shared tile           medium    Every LP setting, the budgets included, is selected by       the five released DEF checksums
        constraints would reach ``dpd_lane`` and                         ``make GRADE=lp`` and has no effect by default; the tile's   (runs/2026-12-25-low-power)
        ``dpd_lane_1200``, drop their input buffers and                  constraints source port_hold_lp.sdc only when the setting    and runs/2026-12-25-release-1.4
        move the released DEFs off their checksums                       names it
DR-31   Mutant 101 of the top (``execute`` stuck at 1 in       low       None in RTL or testbench. The mutant keeps the capture       ``make check-mutant-101`` (frozen and
        ``execute & is_memory``, memory_read) was set aside              SRAMs reading the last row while the register block is       patched RTL) and ``make
        in the release records and a survivor in a clean                 idle. No output uses those reads, and every signal that      check-mutant-101-fail`` (a harmful control
        rebuild, so control logic read 19 of 20 caught                   leaves the register block and capture stays equal. The       mutant fails the same proof);
        instead of 20 of 20                                              set-aside proof takes 23 to 39 s of CPU against a 48 s       runs/2026-12-25-low-power
                                                                         limit, so either verdict may appear. Both clear the bar
                                                                         of 14
======  =====================================================  ========  ===========================================================  ===========================================

5 Review of the deep-capture derivative
=======================================

The plan of the deep-capture derivative (specification, section 17) was
read against the requirements, the locked limits of ``dpd_actuator_4k``
and the power of the low-power top by group. Four findings came of it.

======  =====================================================  ========  ===========================================================  ===========================================
Id      Failing case                                           Severity  Fix                                                          Covered by
======  =====================================================  ========  ===========================================================  ===========================================
DR-32   SRAMs in one row along the north edge give 490 x 178   high      The range stays 2.35:1 to 2.45:1. The die grows in height    the floorplan check of ``dpd_actuator_4k``
        um (2.75:1), and stacks at a 202 um height 431 um                for the spine, whose 248 rows let two SRAMs stack with an    (2.35:1 to 2.45:1, SRAM columns),
        wide (2.13:1). Both miss the floorplan check's 2.35:1            18 um band. Each end holds two 27 um SRAM columns and a      runs/2026-12-25-deep-capture
        to 2.45:1, which the plan had widened to 2.0:1 to                channel, and its cut crosses the SRAMs on M5 to M7
        2.8:1                                                            (specification 17.4)
DR-33   Tiles 63.74 mW, SRAMs 42.90 mW and the top's own       medium    The top's own cells at most 9.0 mW (7.67 mW in the           the power goal of ``dpd_actuator_4k`` and
        cells at 9.4 mW sum to 116.04 mW, over the 116.0 mW              low-power top), which leaves 0.36 mW of reserve. They are    the power table by group,
        limit with no reserve. Tiles and SRAMs are fixed, so             priced after the clock stage of each variant and after the   runs/2026-12-25-deep-capture
        every overrun falls on the top's cells                           route stage's repair, before detailed routing
                                                                         (specification 17.6)
DR-34   Variants compared at placement by insertion and skew.  medium    Variants are taken through the clock stage with the trunk,   the variant comparison after the clock
        The clocks are ideal there, so every variant reads 0             H-tree and balance cells, and compared by flat insertion     stage (``make GRADE=4k variant-figures``),
        ps, while skew is most at risk (91.3 ps at SS in the             and skew at SS and FF. The cause of the 91.3 ps, balance     runs/2026-12-25-deep-capture
        low-power top against 100 ps)                                    groups left up to 27 ps early, was found first
                                                                         (specification 17.5)
DR-35   A die of 88,900 um^2, the 51% outline, was locked. A   low       The die is at most 87,200 um^2, the 52% outline of 43,857    the floorplan check of ``dpd_actuator_4k``
        490 x 178.2 um die (87,318 um^2) starts at 51.9% and             um^2 of instances at 2.4:1. A denser start stands once the   (die area, 52% start),
        would pass, though a sparser start needs a larger                top routes clean (specification 17.4)                        runs/2026-12-25-deep-capture
        outline
======  =====================================================  ========  ===========================================================  ===========================================
