.. ---------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something is listed below, with the stage it reached
and its setup figures at the slow corner. Before the clock tree the clocks
are ideal and hold is the worst slack before any hold repair. From the tree
on, hold is at the fast corner after repair. A dot means that the figure was
not measured in that run. The records beside
this file give the paths and the causes.

==================================  ============  =========  ==========  =========  ========  =====  ==========  ===================================
Run                                 Stage         WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)  Record
==================================  ============  =========  ==========  =========  ========  =====  ==========  ===================================
dpd_lane, TAPS = 1                  synthesis     -4         .           .          .         .      1,218       2026-12-23-synthesis-taps
dpd_lane, TAPS = 2                  synthesis     -8         .           .          .         .      2,199       2026-12-23-synthesis-taps
dpd_lane, TAPS = 2, nb_lead_out     synthesis     +3         .           .          .         .      2,093       2026-12-23-synthesis-taps
dpd_actuator, first placement       placement     -109.1     -883.6      .          .         .      .           2026-12-23-place
dpd_actuator, fenced register file  global route  -7.3       -18.5       -5.7       698       .      .           2026-12-23-top-groute
dpd_lane                            placement     +47.0      0           -10.5      .         .      2,285       2026-12-23-place
dpd_lane                            global route  +44.3      0           -10.6      0         .      2,285       2026-12-23-top-groute
dpd_lane, routed and signed off     sign-off      +36.2      0           +7.6       0         0      2,437       2026-12-23-lane-signoff
dpd_actuator                        placement     +23.3      0           -7.2       .         .      39,549      2026-12-23-place
dpd_actuator                        global route  +34.1      0           -7.2       22        .      39,549      2026-12-23-top-groute
dpd_actuator, site-grid macros      global route  +18.7      0           -9.0       1,383     .      40,431      2026-12-23-top-route
dpd_actuator, macros on tracks      global route  +58.0      0           -14.5      164       .      39,845      2026-12-23-top-route
dpd_actuator, no tree spacing rule  global route  +55.1      0           +10.0      8         .      39,821      2026-12-23-top-route
dpd_actuator, spine 120 rows        global route  +84.2      0           +10.5      1         .      39,903      2026-12-23-top-route
dpd_actuator, spine 128 rows        global route  +65.0      0           +10.1      0         .      39,808      2026-12-23-top-route
dpd_actuator, routed                route         +109.2     0           +4.1       0         0      39,808      2026-12-23-top-route
dpd_actuator, finished              finish        +106.5     0           +1.2       0         0      39,808      2026-12-23-top-route
dpd_actuator, chain ports by tile   global route  +105.1     0           +10.5      3         .      .           2026-12-23-top-scan-eco
dpd_actuator, chains into tiles     global route  +92.1      0           +10.6      0         .      39,829      2026-12-23-top-scan-eco
dpd_actuator, scan_in[8] buffer     global route  +101.9     0           +10.1      2         .      .           2026-12-23-top-scan-eco
dpd_actuator, spine 136 rows        global route  +109.0     0           +10.3      2         .      .           2026-12-23-top-scan-eco
dpd_actuator, padded bank cells     global route  +113.4     0           +10.4      5         .      .           2026-12-23-top-scan-eco
dpd_actuator, ECO                   finish        +106.5     0           +8.2       0         0      39,851      2026-12-23-top-scan-eco
dpd_actuator, scan paths cleared    finish        +124.3     0           +9.8       0         0      39,850      2026-12-23-top-scan-eco
dpd_actuator, signed off            sign-off      +158.5     0           +8.9       0         0      39,850      2026-12-23-top-scan-eco
both levels, clean rebuild          sign-off      +158.5     0           +8.9       0         0      39,850      2026-12-23-top-scan-eco
dpd_lane, whole run at SS           sign-off      +36.2      0           +7.6       .         0      2,437       2026-12-23-freeze-limits
dpd_actuator, gate copies           global route  +140.6     0           +10.1      9         .      .           2026-12-23-spine
dpd_actuator, word fences           global route  +44.8      0           +10.2      150       .      .           2026-12-23-spine
dpd_actuator, spine 184 rows        global route  +75.1      0           +10.6      1         .      .           2026-12-23-spine
dpd_actuator, density 0.25          global route  +55.7      0           +10.2      1         .      .           2026-12-23-spine
dpd_actuator, SRAM gates            finish        +187.9     0           +8.3       1         0      39,807      2026-12-23-spine
dpd_actuator, whole run at SS       sign-off      +197.9     0           +8.3       1         0      39,807      2026-12-23-freeze-limits
release 1.0, both levels            sign-off      +197.9     0           +8.3       1         0      39,807      2026-12-23-release
dpd_lane, solved outline            sign-off      +35.0      0           +7.9       .         0      2,435       2026-12-23-reshape
dpd_actuator, M7 every 10.8 um      finish        +141.7     0           +8.5       0         0      .           2026-12-23-reshape
dpd_actuator, M7 every 5.4 um       global route  +144.6     0           +10.2      0         .      .           2026-12-23-reshape
dpd_actuator, spine 172 rows        finish        +128.0     0           +9.3       0         0      .           2026-12-23-reshape
dpd_actuator, spine 180 rows        finish        +127.6     0           +4.3       0         0      .           2026-12-23-reshape
dpd_lane, hold margin 9 ps          sign-off      +50.9      0           +7.5       .         0      2,426       2026-12-23-reshape
dpd_lane, reshaped                  sign-off      +48.7      0           +8.4       .         0      2,433       2026-12-23-reshape
dpd_actuator, spine 200 rows        global route  +128.9     0           +10.4      0         .      .           2026-12-23-reshape
dpd_actuator, reshaped              sign-off      +159.6     0           +7.3       0         0      .           2026-12-23-reshape
release 1.1, both levels            sign-off      +159.6     0           +7.3       0         0      .           2026-12-24-release-1.1
dpd_lane, spares, routability       sign-off      +48.0      0           +8.5       0         0      2,450       2026-12-24-spares
dpd_actuator, spares                global route  +97.3      0           +10.4      1         .      .           2026-12-24-spares
dpd_actuator, window room           global route  .          .           .          3         .      .           2026-12-24-spares
dpd_actuator, mouth keep-outs       sign-off      +140.6     0           +12.8      0         0      .           2026-12-24-spares
dpd_actuator_eco, nine spare gates  sign-off      +140.4     0           +12.8      0         0      .           2026-12-24-eco
release 1.2, three configurations   sign-off      +140.4     0           +12.8      0         0      .           2026-12-24-release-1.2
release 1.2 at 833.3 ps, flat       flat timing   -19.2      -5,866.5    .          .         .      .           2026-12-24-grade-1200
dpd_lane_1200, SLVT as synthesized  placement     +9.3       0           -10.6      .         .      2,277       2026-12-24-grade-1200
dpd_lane_1200, threshold repair     route         +39.5      0           .          0         .      .           2026-12-24-grade-1200
dpd_lane_1200, -few_cells swaps     global route  -26.4      .           .          .         .      .           2026-12-24-grade-1200
dpd_lane_1200, SLVT on cones        sign-off      +45.8      0           +8.5       0         0      2,458       2026-12-24-grade-1200
dpd_actuator_1200, 1.125 GHz flow   global route  +31.9      0           .          1         .      .           2026-12-24-grade-1200
dpd_actuator_1200, keep-outs 5 um   global route  +24.5      0           .          1         .      .           2026-12-24-grade-1200
dpd_actuator_1200, neighbours       sign-off      +35.1      0           +11.5      0         0      .           2026-12-24-grade-1200
release 1.3, five configurations    sign-off      +35.1      0           +11.5      0         0      .           2026-12-24-release-1.3
dpd_lane_lp, margin 40 ps           route         +44.1      0           .          0         .      .           2026-12-25-low-power
dpd_lane_lp, margin 15, small tree  route         +27.6      0           .          0         .      .           2026-12-25-low-power
dpd_lane_lp, sizing down            route         +23.9      0           .          .         .      .           2026-12-25-low-power
dpd_lane_lp, port hold budgets      route         +25.5      0           +9.9       0         .      .           2026-12-25-low-power
dpd_lane_lp, routed margin 25       sign-off      +30.2      0           +9.2       0         0      2,371       2026-12-25-low-power
dpd_lane_lp, routed margin 20       sign-off      +25.8      0           +9.4       0         0      2,372       2026-12-25-low-power
dpd_actuator_lp, HB2xp67 LVT        global route  +21.1      0           +10.6      1         .      .           2026-12-25-low-power
dpd_actuator_lp, HB2xp67 RVT        sign-off      +24.9      0           +9.9       0         0      .           2026-12-25-low-power
dpd_actuator_lp, BUFx2 finish       sign-off      +26.6      0           +14.4      0         0      .           2026-12-25-low-power
release 1.4, seven configurations   sign-off      +26.6      0           +14.4      0         0      .           2026-12-25-release-1.4
dpd_actuator_4k, variant A          clock tree    +34.1      0           +9.5       0         .      .           2026-12-25-deep-capture
dpd_actuator_4k, variant B          clock tree    +31.4      0           +9.7       0         .      .           2026-12-25-deep-capture
dpd_actuator_4k, variant C          clock tree    +30.5      0           +9.9       0         .      .           2026-12-25-deep-capture
dpd_actuator_4k, low-power chains   clock tree    +31.4      0           +9.1       .         .      .           2026-12-25-deep-capture
dpd_actuator_4k, mouths alone       global route  +38.8      0           +10.4      1         .      .           2026-12-25-deep-capture
dpd_actuator_4k, 3 um tile edges    global route  +40.6      0           +10.3      1         .      .           2026-12-25-deep-capture
dpd_actuator_4k, 6 um tile edges    global route  +52.4      0           +10.0      0         .      .           2026-12-25-deep-capture
dpd_actuator_4k, signed off         sign-off      +24.1      0           +10.9      0         0      45,126      2026-12-25-deep-capture
release 1.5, eight configurations   sign-off      +24.1      0           +10.9      0         0      .           2026-12-25-release-1.5
==================================  ============  =========  ==========  =========  ========  =====  ==========  ===================================

Synthesis slacks are the synthesis tool's own estimates. Top-level figures
rest on the placed tile's abstract and the SRAM's typical-only model, so
they are estimates. The top's area includes the eight tiles and the seven
SRAMs.
