.. ---------------------------------------------------------------------------
.. 2026-12-25-release-1.5.rst : release 1.5 from a clean clone
.. ---------------------------------------------------------------------------

===========
Release 1.5
===========

Release 1.5 is commit 1ded187: the three parts of release 1.4 and the
deep-capture derivative of runs/2026-12-25-deep-capture.
``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran on a fresh clone of it on
2026-12-25, with an empty build folder and an empty HOME, beside the locked
limits, and took 11,617 s (194 min). It rebuilt both levels of the three parts
and the derivative's top to GDS, made the 1.125 GHz part's ECO and every
hand-off view, ran the whole sign-off under ``dpd_lane``, ``dpd_actuator``
and ``dpd_actuator_eco``, the project's own checks on the ECO'd top and on
the base, then the 1.2 GHz grade (``make GRADE=1200 signoff-grade``), the
low-power revision (``make GRADE=lp signoff-grade``) and the derivative
(``make GRADE=4k signoff-derivative``: its floorplan check and that check
seen failing, its sign-off and the own checks on its top), and last the
release bars of each of the eight configurations, each in a folder of its
own. Every step passed and make ended with exit 0. In every whole run the
lock check passed and the record check passed against the committed
runs/signoff.csv.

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
    SIGNOFF PASS dpd_actuator_4k: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own-checks: all passed on build/dpd_actuator_4k
    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults       (--release)
    SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (--release)
    SIGNOFF PASS dpd_actuator_eco: 31 passed; not applicable: antenna, rebuilt, faults                       (--release)
    SIGNOFF PASS dpd_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults  (--release)
    SIGNOFF PASS dpd_actuator_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (--release)
    SIGNOFF PASS dpd_lane_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults    (--release)
    SIGNOFF PASS dpd_actuator_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (--release)
    SIGNOFF PASS dpd_actuator_4k: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (--release)

Checksums
=========

The finished DEFs have the checksums below. The seven released levels keep
release 1.4's, and the derivative's top equals its working build.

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

Figures
=======

The figures of the eight whole runs equal runs/signoff.csv, which the
record check of each run confirmed. Those of the seven released
configurations are release 1.4's (runs/2026-12-25-release-1.4). The
derivative's are listed in runs/2026-12-25-deep-capture, section 6: setup
+24.1 ps at SS, hold +10.9 ps at FF, 114.995 mW at SS, drops of 1.361%
(VDD) and 1.434% (VSS), 9.0009 GS/s, 86,855 um2, every mutant caught.

DRC windows
===========

The drc check runs the deck on a draw of 10 um windows, a fifth of the
die's: 184 of the derivative's 920. It was run twice more alone on the
derivative's finished top, with ``--seed 1`` and ``--seed 2``, each with a
folder of its own (``-j 3``), in the working build of
runs/2026-12-25-deep-capture, whose final.gds has the checksum of the
release run's (4422b5a49b582371f0fa28e64b0f3f13).

=================  =========  ========  ====================  ============  ==========================
Level              Draw       Windows   Shared with default   Violations    Stock markers (not judged)
=================  =========  ========  ====================  ============  ==========================
dpd_actuator_4k    default    184       184                   0             134,835
dpd_actuator_4k    seed 1     184       about 93              0             135,920
dpd_actuator_4k    seed 2     184       about 96              0             130,751
=================  =========  ========  ====================  ============  ==========================

A window was told by the 10 um cell that holds the median centre of its
shapes narrower than 20 um, a count made outside the project's scripts by
reading each window's GDS. On this die that count is not exact: each
draw's 184 windows fell into 163 to 169 distinct cells, since a window's
GDS carries whole shapes that reach into it. By that count the three draws
cover about 283 of the 920 windows; the rest have not been run through
the deck.

CI
==

``.ci/run`` ran on another fresh clone of the release commit, with an
empty HOME, beside the locked limits, and ended with ``check: all passed``
in 2,248 s. It shared the machine with the release run and the two drc
draws above for all of that time, niced behind them, so the time is not
that of CI alone (796 s for release 1.4's). Its new share, ``make GRADE=4k
signoff-derivative-ci``, ran the lock, design and testbench checks of
``dpd_actuator_4k`` (16 of 16 runs on the derivative's RTL, 90 s there),
built the low-power tile to its views, placed the derivative's top, passed
its floorplan check and saw it fail on the two bad inputs. After the
release run, with the machine otherwise idle, ``.ci/run`` on a fresh clone
of commit c1e1623 (this record's first commit, whose build and checks are
the release commit's) passed in 939 s with an empty HOME.

Not checked
===========

The drc check of each top covered only the windows above and those of the
earlier records, and markers of the rules that stock blocks also break were
not judged. The SRAMs have no layout and a typical view only, so their
cells are empty in the GDS and paths through them are estimates. The weak
points of runs/2026-12-25-low-power and runs/2026-12-25-deep-capture stand.
