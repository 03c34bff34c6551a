.. ---------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something is listed below, with the stage it reached
and its figures at the slow corner (setup) and with ideal clocks unless a
record says otherwise. Hold is the worst hold slack before any hold repair.
A dot means that the figure was not measured in that run. The records beside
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
dpd_actuator                        placement     +23.3      0           -7.2       .         .      39,549      2026-12-23-place
dpd_actuator                        global route  +34.1      0           -7.2       22        .      39,549      2026-12-23-top-groute
==================================  ============  =========  ==========  =========  ========  =====  ==========  ===================================

Synthesis slacks are the synthesis tool's own estimates. Top-level figures
rest on the placed tile's abstract and the SRAM's typical-only model, so
they are estimates. The top's area includes the eight tiles and the seven
SRAMs.
