.. ---------------------------------------------------------------------------
.. 2026-12-24-release-1.2.rst : release 1.2 from a clean clone
.. ---------------------------------------------------------------------------

===========
Release 1.2
===========

Release 1.2 is commit 17438d9: the base with spare gates of
runs/2026-12-24-spares and its metal-only ECO of runs/2026-12-24-eco.
``make signoff THREADS=8`` ran on a fresh clone of it on 2026-12-24, with
an empty build folder and an empty HOME, beside the locked limits, and took
5,783 s (96 min). It rebuilt both levels to GDS, made the ECO on the finished base
top and every hand-off view, ran the whole sign-off under ``dpd_lane``,
``dpd_actuator`` and ``dpd_actuator_eco``, the project's own checks on the
ECO'd top and on the base, and the release bars of each configuration
(``signoff run ... --release``, each in a folder of its own). Every step
passed and make ended with exit 0. The record check of each whole run
passed against the committed runs/signoff.csv, and the ECO stage joined the
same nine spare gates, with the same finished DEF, as in the working
checkout.

Verdicts
========

The verdict lines of the runs are listed below::

    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_actuator_eco: 31 passed; not applicable: antenna, rebuilt, faults
    own-checks: all passed on build/dpd_actuator_eco
    own-checks-base: all passed on build/dpd_actuator
    SIGNOFF PASS dpd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults        (--release)
    SIGNOFF PASS dpd_actuator: 30 passed; not applicable: frozen, antenna, rebuilt, faults                    (--release)
    SIGNOFF PASS dpd_actuator_eco: 31 passed; not applicable: antenna, rebuilt, faults               (--release)

The figures of the three configurations are listed below, equal in the
whole runs and to runs/signoff.csv.

====================  =============  ===============  ================
Figure                dpd_lane       dpd_actuator     dpd_actuator_eco
====================  =============  ===============  ================
setup at SS           +48.0 ps       +140.6 ps        +140.4 ps
hold at FF            +8.5 ps        +12.8 ps         +12.8 ps
power at SS           8.857 mW       101.8 mW         101.8 mW
drop at SS, VDD       0.457%         1.497%           1.497%
drop at SS, VSS       0.310%         1.595%           1.595%
die area              4,039.5 um2    76,241 um2       76,241 um2
cells added, removed  .              .                0, 0
moved, resized        .              .                0, 0
====================  =============  ===============  ================

DRC windows
===========

The drc check runs the deck on a draw of 10 um windows: 36 of the tile's
42 and 155 of the top's 774. In the same clone the drc check of the tile
and of the ECO'd top was run twice more alone, with ``--seed 1`` and
``--seed 2``, each with a folder of its own (``-j 4``). A window was told
by the 10 um cell that holds the median centre of its shapes narrower
than 20 um, a count made outside the project's scripts by reading each
window's GDS.

=================  =========  ========  ====================  ============  ==========================
Level              Draw       Windows   Shared with default   Violations    Stock markers (not judged)
=================  =========  ========  ====================  ============  ==========================
dpd_lane           default    36        36                    0             18,576
dpd_lane           seed 1     36        33                    0             18,464
dpd_lane           seed 2     36        31                    0             18,230
dpd_actuator_eco   default    155       155                   0             114,247
dpd_actuator_eco   seed 1     155       84                    0             113,370
dpd_actuator_eco   seed 2     155       94                    0             113,361
=================  =========  ========  ====================  ============  ==========================

The three draws of the tile together cover all 42 of its windows, and the
three draws of the ECO'd top 269 of its 774.

Not checked
===========

The top's DRC covered only the windows above (269 of 774), and markers of
the rules that stock blocks also break were not judged. The SRAM has no
layout and a typical view only, so its cell is empty in the GDS and paths
through it are estimates. The weak points of runs/2026-12-24-spares and
runs/2026-12-24-eco stand.
