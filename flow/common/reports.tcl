# ---------------------------------------------------------------------------
# reports.tcl : timing and area reports written at each stage
# ---------------------------------------------------------------------------

# Writes STAGE_ends.txt, STAGE_paths.txt, STAGE_electrical.txt and
# STAGE_cells.txt under the level's reports folder, and prints the worst
# slack and total negative slack of setup and hold at the loaded corner.
proc report_stage_timing {stage} {
    set reports $::build_dir/reports
    puts "$stage timing at $::corners:"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
    report_checks -path_delay max -group_path_count 20 -format end         > $reports/${stage}_ends.txt
    report_checks -path_delay min -group_path_count 20 -format end        >> $reports/${stage}_ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
        -format full_clock_expanded                                        > $reports/${stage}_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators   > $reports/${stage}_electrical.txt
    report_cell_usage -verbose                                             > $reports/${stage}_cells.txt
}

# Prints the utilization of the region that a level's own cells use: the
# core less one box round each row of hardened blocks (the tiles with the
# channels between them). Cells count with the other macros (SRAMs); tap
# cells and the hardened blocks do not.
proc report_region_utilization {stage block_master start} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set area  [expr {double([$core dx]) * [$core dy]}]

    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} continue
        set box [$inst getBBox]
        set y   [$box yMin]
        if {[dict exists $rows $y]} {
            lassign [dict get $rows $y] x_min x_max top
            dict set rows $y [list [expr {min($x_min, [$box xMin])}] [expr {max($x_max, [$box xMax])}] $top]
        } else {
            dict set rows $y [list [$box xMin] [$box xMax] [$box yMax]]
        }
    }
    dict for {y row} $rows {
        lassign $row x_min x_max top
        set area [expr {$area - double($x_max - $x_min) * ($top - $y)}]
    }

    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size   [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master getName] eq $block_master || [string match TAPCELL* [$master getName]]} continue
        if {[$master isBlock]} {
            set macros [expr {$macros + $size}]
        } else {
            set cells [expr {$cells + $size}]
        }
    }
    set square [expr {double($dbu) * $dbu}]
    puts [format "%s: top region %.0f um2, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%% against the %.0f%% start" \
        $stage [expr {$area / $square}] [expr {$cells / $square}] [expr {$macros / $square}] \
        [expr {100.0 * ($cells + $macros) / $area}] [expr {100.0 * $start}]]
}
