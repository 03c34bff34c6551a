# ---------------------------------------------------------------------------
# spine.tcl : spine height from the widest east-west cut
# ---------------------------------------------------------------------------

# The tiles take M1 to M6 and M7 runs north-south, so every east-west wire
# of the top crosses the centre of the spine on M4 or M6. The widest cut is
# beside the coefficient broadcast register at the centre:
#   samples       4 lanes of x_in
#   results       4 lanes of y_out
#   coefficients  the whole of coef_in
#   APB traffic   request, address, write and read data, about 80
#   control       adv copies, marks and handshakes, about 12
# At TAPS = 2 that is 4 x 24 + 4 x 28 + 280 + 80 + 12 = 580 wires.
#
# Tracks per um of spine height:
#   M4  1 / 0.048 um                                    = 20.8
#   M6  1 / 0.064 um, less the top's M6 strap pairs
#       (2 x (0.288 + 0.096) um in every 5.4 um)       = 15.6 x 0.858 = 13.4
#   both after the global route's adjustment of 0.25   = (20.8 + 13.4) x 0.75 = 25.7
# The wires may fill 80% of them, so the spine is 580 / (0.8 x 25.7) = 28.2 um,
# rounded up to whole rows.

set spine_apb_wires     80
set spine_control_wires 12
set spine_fill          0.80
set spine_adjustment    0.25
set spine_strap_share   [expr {2 * (0.288 + 0.096) / 5.4}]

# Returns a dict with the cut, the tracks per um and the height in um.
proc spine_height {sample_bits result_bits coefficient_bits} {
    global spine_apb_wires spine_control_wires spine_fill spine_adjustment spine_strap_share
    set tech [[ord::get_db] getTech]
    set dbu  [$tech getDbUnitsPerMicron]
    set m4   [expr {double($dbu) / [[$tech findLayer M4] getPitch]}]
    set m6   [expr {double($dbu) / [[$tech findLayer M6] getPitch]}]

    set wires  [expr {4 * $sample_bits + 4 * $result_bits + $coefficient_bits \
                      + $spine_apb_wires + $spine_control_wires}]
    set tracks [expr {($m4 + $m6 * (1.0 - $spine_strap_share)) * (1.0 - $spine_adjustment)}]
    set rows   [expr {int(ceil($wires / ($spine_fill * $tracks) / 0.27))}]

    dict create wires $wires m4 $m4 m6 $m6 tracks $tracks height [expr {$rows * 0.27}]
}

proc report_spine {spine} {
    dict with spine {
        puts [format "spine: %d wires across the centre, M4 %.1f and M6 %.1f tracks/um, %.1f after straps and adjustment" \
            $wires $m4 $m6 $tracks]
        puts [format "spine: %d / (%.2f x %.1f) = %.1f um, %.2f um in whole rows" \
            $wires $::spine_fill $tracks [expr {$wires / ($::spine_fill * $tracks)}] $height]
    }
}

# The cut across the spine's centre in the routed top's global route, from
# the top's spine report (route_global_spine.txt), clock wires and the
# coefficient banks' read and select logic included. It sizes the top's
# spine, and through it the tile's outline. The cut moves with placement
# (949, 960 and 1,077 nets on three layouts of the 2.4:1 outline, most of
# the change in the coefficient banks' logic at the centre), so the spine
# takes the largest.
set spine_measured_cut  1077

# Spine height in um for a number of wires across it, at the planned fill.
proc spine_wire_height {wires} {
    global spine_fill spine_adjustment spine_strap_share
    set tech   [[ord::get_db] getTech]
    set dbu    [$tech getDbUnitsPerMicron]
    set m4     [expr {double($dbu) / [[$tech findLayer M4] getPitch]}]
    set m6     [expr {double($dbu) / [[$tech findLayer M6] getPitch]}]
    set tracks [expr {($m4 + $m6 * (1.0 - $spine_strap_share)) * (1.0 - $spine_adjustment)}]
    expr {$wires / ($spine_fill * $tracks)}
}

# Whole rows that the measured cut needs at the planned fill.
proc spine_measured_rows {} {
    expr {int(ceil([spine_wire_height $::spine_measured_cut] / 0.27 - 1e-6))}
}
