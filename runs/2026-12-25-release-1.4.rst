.. ---------------------------------------------------------------------------
.. 2026-12-25-release-1.4.rst : release 1.4 from a clean clone
.. ---------------------------------------------------------------------------

===========
Release 1.4
===========

Release 1.4 is commit 91fd377: the 1.125 GHz part and the 1.2 GHz grade of
release 1.3 and the low-power revision of runs/2026-12-25-low-power.
``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran on a fresh clone of it on
2026-12-25, with an empty build folder and an empty HOME, beside the locked
limits, and took 9,875 s (165 min), with the low-power levels' drc draws
below running beside its release bars. It rebuilt both levels of the three
parts to GDS, made the 1.125 GHz part's ECO and every hand-off view, ran the whole
sign-off under ``dpd_lane``, ``dpd_actuator`` and ``dpd_actuator_eco``, the
project's own checks on the ECO'd top and on the base, then the 1.2 GHz
grade (``make GRADE=1200 signoff-grade``) and the low-power revision
(``make GRADE=lp signoff-grade``), each with its views, drop-in comparison,
sign-off of its tile and top and own checks on its top, and last the release
bars of each of the seven configurations, each in a folder of its own. Every
step passed and make ended with exit 0. In every whole run the lock check
passed (the clone stood beside the locked limits) and the record check
passed against the committed runs/signoff.csv.

A first start of the same run, from a clone that did not stand beside the
locked limits, was stopped during the ECO'd top's sign-off: there the lock
check had nothing to compare and read not applicable (27 and 29 passed
under ``dpd_lane`` and ``dpd_actuator``), so it could not stand as the
release run.

Verdicts
========

The verdict lines of the runs are listed below::

    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_actuator_eco: 31 passed; not applicable: antenna, rebuilt, faults
    own-checks: all passed on build/dpd_actuator_eco
    own-checks-base: all passed on build/dpd_actuator
    SIGNOFF PASS dpd_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_actuator_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: all passed on build/dpd_actuator_1200
    SIGNOFF PASS dpd_lane_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_actuator_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: all passed on build/dpd_actuator_lp
    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults        (--release)
    SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, rebuilt, faults                    (--release)
    SIGNOFF PASS dpd_actuator_eco: 31 passed; not applicable: antenna, rebuilt, faults                        (--release)
    SIGNOFF PASS dpd_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS dpd_actuator_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (--release)
    SIGNOFF PASS dpd_lane_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults     (--release)
    SIGNOFF PASS dpd_actuator_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (--release)

Checksums
=========

The finished DEFs have the checksums below. The five released
configurations keep release 1.3's, so the 1.125 GHz part's ECO stays
metal-only against the released masks, and the low-power levels equal the
working runs of runs/2026-12-25-low-power.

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
====================================  ================================

Figures
=======

The figures of the seven whole runs are listed below. Each equals
runs/signoff.csv, which the record check of each run confirmed.

===================  ===========  ============  ================  =============  =================  ===========  ===============
Figure               dpd_lane     dpd_actuator  dpd_actuator_eco  dpd_lane_1200  dpd_actuator_1200  dpd_lane_lp  dpd_actuator_lp
===================  ===========  ============  ================  =============  =================  ===========  ===============
clk_dsp period       888.8 ps     888.8 ps      888.8 ps          833.3 ps       833.3 ps           888.8 ps     888.8 ps
setup at SS          +48.0 ps     +140.6 ps     +140.4 ps         +45.8 ps       +35.1 ps           +25.8 ps     +26.6 ps
hold at FF           +8.5 ps      +12.8 ps      +12.8 ps          +8.5 ps        +11.5 ps           +9.4 ps      +14.4 ps
power at SS          8.857 mW     101.8 mW      101.8 mW          9.483 mW       107.2 mW           7.968 mW     93.31 mW
drop at SS, VDD      0.457%       1.497%        1.497%            0.452%         1.602%             0.360%       1.344%
drop at SS, VSS      0.310%       1.595%        1.595%            0.390%         1.705%             0.248%       1.437%
throughput           .            9.0009 GS/s   9.0009 GS/s       .              9.6004 GS/s        .            9.0009 GS/s
die area             4,039.5 um2  76,241 um2    76,241 um2        4,039.5 um2    76,241 um2         4,039.5 um2  76,241 um2
mutants caught       100%         100%          100%              100%           100%               100%         100%
===================  ===========  ============  ================  =============  =================  ===========  ===============

The low-power revision meets its power goals (tile at most 8.0 mW, top at
most 94.0 mW) in this run, with 0.03 mW and 0.69 mW to spare. In each top's
mutants check the control mutant 101 was set aside by rule (DR-31), so each
read 100%.

Own checks
==========

``make own-checks`` passed on the ECO'd top, ``make own-checks-base`` on the
base top, and ``make GRADE=1200 own-checks`` and ``make GRADE=lp own-checks``
on the 1.2 GHz and low-power tops (gated, SLVT, utilization, reset, scan,
flat timing, views and closure figures). ``make GRADE=1200 check-dropin`` and
``make GRADE=lp check-dropin`` found both levels of each equal to the
1.125 GHz part in floorplan, DEF, abstract and supply grid, and
``check-bumps`` passed for each top.

DRC windows
===========

The drc check runs the deck on a draw of 10 um windows: 36 of the tile's 42
and 155 of the top's 774. In the same clone the drc check of the low-power
tile and top was run twice more alone, with ``--seed 1`` and ``--seed 2``,
each with a folder of its own (``-j 3`` for the tile, ``-j 4`` for the top),
beside the release bars. A window was told by the 10 um cell that holds the
median centre of its shapes narrower than 20 um, a count made outside the
project's scripts by reading each window's GDS.

=================  =========  ========  ====================  ============  ==========================
Level              Draw       Windows   Shared with default   Violations    Stock markers (not judged)
=================  =========  ========  ====================  ============  ==========================
dpd_lane_lp        default    36        36                    0             18,787
dpd_lane_lp        seed 1     36        33                    0             18,688
dpd_lane_lp        seed 2     36        31                    0             18,497
dpd_actuator_lp    default    155       155                   0             113,528
dpd_actuator_lp    seed 1     155       84                    0             112,986
dpd_actuator_lp    seed 2     155       90                    0             112,554
=================  =========  ========  ====================  ============  ==========================

The three draws of the tile together cover all 42 of its windows, and the
three draws of the low-power top 268 of its 774, the same windows as the
draws of runs/2026-12-25-low-power on the same layouts.

After the release run, the drc check of the low-power top ran on eight
more draws in the same clone (``--seed 3`` to ``--seed 10``, each with its
own ``--out``, four at a time at ``-j 3``, 1,369 to 1,514 s each):

=================  =========  ========  ====================  ============  ==========================
Level              Draw       Windows   Shared with default   Violations    Stock markers (not judged)
=================  =========  ========  ====================  ============  ==========================
dpd_actuator_lp    seed 3     155       90                    0             112,299
dpd_actuator_lp    seed 4     155       92                    0             115,128
dpd_actuator_lp    seed 5     155       87                    0             114,728
dpd_actuator_lp    seed 6     155       92                    0             113,859
dpd_actuator_lp    seed 7     155       87                    0             114,094
dpd_actuator_lp    seed 8     155       88                    0             112,621
dpd_actuator_lp    seed 9     155       89                    0             111,502
dpd_actuator_lp    seed 10    155       81                    0             111,572
=================  =========  ========  ====================  ============  ==========================

The eleven draws of the low-power top together cover 450 of its 774
windows; 324 have not been run through the deck.

The drc runs of the other levels are those of earlier releases on the same
layouts: the 1.125 GHz part in runs/2026-12-24-release-1.2 and the 1.2 GHz
grade in runs/2026-12-24-release-1.3.

Not checked
===========

Each top's DRC covered only the windows above and those of the earlier
records, and markers of the rules that stock blocks also break were not
judged. The SRAM has no layout and a typical view only, so its cell is empty
in the GDS and paths through it are estimates. The weak points of
runs/2026-12-25-low-power stand: the low-power tile's 0.03 mW reserve, flat
skew at SS of 91.3 ps against 100 ps, and the proof of mutant 101 with
scan_en held low.
