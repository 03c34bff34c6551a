.. ---------------------------------------------------------------------------
.. 2026-12-23-floorplan-check.rst : floorplan and scan check, good and bad inputs
.. ---------------------------------------------------------------------------

=====================================
Floorplan and scan check
=====================================

``scripts/check_floorplan.py`` holds a placed DEF and the level's settings
to the floorplan: utilization at the floorplan against the start (58% in
the tile, 52% in the top's region) with the placed figure beside it, SRAM
halos and the tile-row blockages at the top, the edge of every signal port,
the orientation of tiles and SRAMs, the scan chains and the highest routing
layer. ``make check-floorplan`` runs it on the placed tile in CI, and
``make check-floorplan-top`` on the placed top. It exits 1 when any check
fails.

On the placed tile and top of today both pass.

::

    PASS utilization: core 58.0% at the floorplan against the start of 58%, 60.0% placed
    PASS pin sides: 481 ports on their edges
    PASS scan chains: 1268 flops on 1 chains: scan_in to scan_out 1268
    PASS routing layers: signals on M6 at most
    dpd_lane: all checks passed

    PASS utilization: top region (cells and SRAMs over the spine and ends) 22.5% at the floorplan against the start of 52%, 25.6% placed
    PASS keep-outs: 7 SRAMs with halos, tile rows blocked
    PASS macro orientation: lanes 0 to 3 FS in the north row, 7 to 4 FN in the south row, SRAM pins facing the logic
    PASS scan chains: 2768 flops on 9 chains: scan_in[0] to scan_out[0] 335, ... scan_in[8] to scan_out[8] 85
    dpd_actuator: all checks passed

It was then run on four bad inputs, made from copies outside the
repository. Each failed with exit code 1 on the check that the fault
belongs to, and passed the others.

=====================================================  ==================  =========
Bad input                                              Failed check        Exit
=====================================================  ==================  =========
tile DEF with nb_t4_out[0] moved to the north edge     pin sides           1
tile settings with signal_layers M2-M7                 routing layers      1
tile DEF with one SI pin taken off its net             scan chains         1
top DEF with out_ram0 turned FN and its halo removed   keep-outs, macros   1
=====================================================  ==================  =========

::

    FAIL pin sides: nb_t4_out[0] on the north edge, planned east; nb_t4_out[0] does not face nb_lag_in[0]
    FAIL routing layers: build/scratch/checkfail/setup_m7.tcl gives signal_layers up to M7
    FAIL scan chains: chain from scan_in forks or stops after 1122 flops (0 links from net _00023_); 146 scan flops on no chain, such as u_t1.g_group[5].stored[178]$_DFF_P_
    FAIL keep-outs: u_capture.u_out_ram0.u_macro has no halo on every side
    FAIL macro orientation: u_capture.u_out_ram0.u_macro has its pins facing east, away from the logic

No input was tried with a chain that ends on a synchronizer's first stage,
or with cells in an SRAM halo. The check reads routed wires from a DEF too,
but it has only been run on placed ones.
