# ---------------------------------------------------------------------------
# figures.tcl : clock tree, slack by corner and cell counts
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Prints the earliest and latest clock arrival at the registers (derates
# included), their mean, and the worst setup skew less the uncertainty, at
# one corner. Writes both timer reports to STAGE_clock.txt.
proc report_tree_figures {stage corner} {
    utl::redirectStringBegin
    report_clock_latency -scenes $corner -digits 1
    set latency [utl::redirectStringEnd]
    utl::redirectStringBegin
    report_clock_skew -scenes $corner -digits 1
    set skew [utl::redirectStringEnd]

    set file [open $::build_dir/reports/${stage}_clock.txt w]
    puts $file "$latency\n$skew"
    close $file

    if {![regexp -line {^\s+([0-9.]+)\s+([0-9.]+) latency$} $latency -> earliest latest]} {
        flow_fail "$stage: no clock latency at $corner:\n$latency"
    }
    set spread 0.0
    foreach term {{source latency} {target latency} CRPR} {
        if {[regexp -line "^\\s+(-?\[0-9.\]+) $term" $skew -> value]} {
            set spread [expr {$spread + $value}]
        }
    }
    puts [format "%s clock at %s: registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $stage $corner $earliest $latest [mean_clock_arrival clk_dsp $corner] $spread]
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

proc report_corner_slack {stage} {
    foreach corner $::corners {
        puts [format "%s slack at %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Overflow of the last global route in tracks, summed from its congestion
# report. The router passes a route whose overflow finds free tracks, and
# writes no report when nothing overflows.
proc route_overflow {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set text [read $file]
    close $file
    set overflow 0
    foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} $text] {
        incr overflow $tracks
    }
    return $overflow
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Counts the standard cells without taps, fillers and spares, with their
# area and share of SLVT, and the spares apart. Utilization counts the taps
# too, as sign-off does, and is given without and with the spares.
proc report_cell_figures {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set cells 0
    set slvt  0
    set area  0.0
    set taps  0.0
    set spares 0
    set spare_area 0.0
    set standard_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size   [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[string match TAPCELL* [$master getName]]} {
            set taps [expr {$taps + $size}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $size}]
            continue
        }
        incr cells
        set area [expr {$area + $size}]
        if {![$master isBlock]} {
            set standard_area [expr {$standard_area + $size}]
        }
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set square [expr {double($dbu) * $dbu}]
    set core_area [expr {[$core dx] * double([$core dy])}]
    puts [format "%s cells: %d, %.1f um2, utilization %.1f%%, SLVT %d (%.1f%%)" $stage $cells \
        [expr {$area / $square}] [expr {100.0 * ($area + $taps) / $core_area}] \
        $slvt [expr {100.0 * $slvt / $cells}]]
    puts [format "%s spares: %d cells, %.1f um2 (%.2f%% of the standard-cell area), utilization with them %.1f%%" \
        $stage $spares [expr {$spare_area / $square}] [expr {100.0 * $spare_area / max($standard_area, 1.0)}] \
        [expr {100.0 * ($area + $taps + $spare_area) / $core_area}]]
}
