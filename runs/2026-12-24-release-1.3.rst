.. ---------------------------------------------------------------------------
.. 2026-12-24-release-1.3.rst : release 1.3 from a clean clone
.. ---------------------------------------------------------------------------

===========
Release 1.3
===========

Release 1.3 is commit a12f753: the 1.125 GHz part of release 1.2 and the
1.2 GHz grade of runs/2026-12-24-grade-1200. ``make signoff THREADS=8
SIGNOFF_JOBS=12`` ran on a fresh clone of it on 2026-12-24, with an empty
build folder and an empty HOME, beside the locked limits, and took
7,803 s (130 min). It rebuilt both levels of both grades to GDS,
made the 1.125 GHz part's ECO and every hand-off view, ran the whole
sign-off under ``dpd_lane``, ``dpd_actuator`` and ``dpd_actuator_eco``, the
project's own checks on the ECO'd top and on the base, then the 1.2 GHz
grade (``make GRADE=1200 signoff-grade``: views, drop-in comparison,
sign-off under ``dpd_lane_1200`` and ``dpd_actuator_1200``, own checks on
its top), and last the release bars of each configuration, each in a folder
of its own. Every step passed and make ended with exit 0. The record
check of each whole run passed against the committed runs/signoff.csv.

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
    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults        (--release)
    SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, rebuilt, faults                    (--release)
    SIGNOFF PASS dpd_actuator_eco: 31 passed; not applicable: antenna, rebuilt, faults                        (--release)
    SIGNOFF PASS dpd_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS dpd_actuator_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (--release)

The finished DEFs have the checksums below. Those of the 1.125 GHz part
are release 1.2's, from its own release clone, so its ECO stays metal-only
against the released masks, and those of the 1.2 GHz grade equal the
working runs of runs/2026-12-24-grade-1200.

=================================  ================================
DEF                                MD5
=================================  ================================
build/dpd_lane/final.def           abf9607b55895f32054ee2c833bf135d
build/dpd_actuator/final.def       03d1328c213ffb0ec5dc671e54de6c22
build/dpd_actuator_eco/final.def   dc480f0d048772b2c08b82a1da34daa7
build/dpd_lane_1200/final.def      8d397816295322dbce45f8cfa81c76c1
build/dpd_actuator_1200/final.def  30c3396fd2ada1aa6dfabacd1aec6333
=================================  ================================

The figures of the five configurations are listed below, equal in the
whole runs and to runs/signoff.csv.

====================  ===========  ============  ================  =============  =================
Figure                dpd_lane     dpd_actuator  dpd_actuator_eco  dpd_lane_1200  dpd_actuator_1200
====================  ===========  ============  ================  =============  =================
clk_dsp period        888.8 ps     888.8 ps      888.8 ps          833.3 ps       833.3 ps
setup at SS           +48.0 ps     +140.6 ps     +140.4 ps         +45.8 ps       +35.1 ps
hold at FF            +8.5 ps      +12.8 ps      +12.8 ps          +8.5 ps        +11.5 ps
power at SS           8.857 mW     101.8 mW      101.8 mW          9.483 mW       107.2 mW
drop at SS, VDD       0.457%       1.497%        1.497%            0.452%         1.602%
drop at SS, VSS       0.310%       1.595%        1.595%            0.390%         1.705%
throughput            .            9.0009 GS/s   9.0009 GS/s       .              9.6004 GS/s
die area              4,039.5 um2  76,241 um2    76,241 um2        4,039.5 um2    76,241 um2
====================  ===========  ============  ================  =============  =================

In the same clone, ``make GRADE=1200 check-floorplan check-floorplan-top``
passed on the 1.2 GHz levels (outline 2.401:1, channels 9.936 um between
tiles and 10.212 um to an SRAM column, 528 ports on their edges, 12 and 21
spare groups complete, tied, FIXED and off the chains, group 20 in the
register-access window).

DRC windows
===========

The drc check runs the deck on a draw of 10 um windows: 36 of the tile's
42 and 155 of the top's 774. In the same clone the drc check of the 1.2 GHz
tile and top was run twice more alone, with ``--seed 1`` and ``--seed 2``,
each with a folder of its own (``-j 3`` for the tile, ``-j 4`` for the
top), beside the release bars. A window was told by the 10 um cell that
holds the median centre of its shapes narrower than 20 um, a count made
outside the project's scripts by reading each window's GDS.

=================  =========  ========  ====================  ============  ==========================
Level              Draw       Windows   Shared with default   Violations    Stock markers (not judged)
=================  =========  ========  ====================  ============  ==========================
dpd_lane_1200      default    36        36                    0             18,262
dpd_lane_1200      seed 1     36        33                    0             18,030
dpd_lane_1200      seed 2     36        31                    0             17,785
dpd_actuator_1200  default    155       155                   0             113,035
dpd_actuator_1200  seed 1     155       82                    0             114,016
dpd_actuator_1200  seed 2     155       86                    0             114,590
=================  =========  ========  ====================  ============  ==========================

The three draws of the tile together cover all 42 of its windows, and the
three draws of the 1.2 GHz top 276 of its 774. The 1.125 GHz levels'
drc runs are those of release 1.2 (runs/2026-12-24-release-1.2), on the
same layouts.

Not checked
===========

The 1.2 GHz top's DRC covered only the windows above, and markers of the
rules that stock blocks also break were not judged. The SRAM has no layout
and a typical view only, so its cell is empty in the GDS and paths through
it are estimates. The weak points of runs/2026-12-24-grade-1200 stand.
