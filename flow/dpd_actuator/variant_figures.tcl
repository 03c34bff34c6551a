# ---------------------------------------------------------------------------
# variant_figures.tcl : cuts and wire length of a top after its clock stage
# ---------------------------------------------------------------------------

set corners {SS}
source flow/dpd_actuator/setup.tcl
source flow/common/spine.tcl
source flow/common/figures.tcl
source flow/dpd_actuator/spine_cut.tcl

read_db $build_dir/cts.odb
apply_stage_settings
set ::clock_tree_built 1
read_sdc $flow_sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The settings of the first global route (groute.tcl), on the clock
# stage's cells, and kept with overflow so that it can be read.
set congestion_report $build_dir/reports/variant_congestion.rpt
set_global_routing_layer_adjustment $signal_layers $spine_adjustment
file delete $congestion_report
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $congestion_report
set route_log [utl::teeStringEnd]
set overflow [route_overflow $congestion_report]
if {![regexp -line {Total wirelength:\s+([0-9.]+) um} $route_log -> wire_length]} {
    regexp -line {[Ww]irelength[^0-9]*([0-9.]+)} $route_log -> wire_length
}

# ---------------------------------------------------------------------------
# Cuts
# ---------------------------------------------------------------------------

# Free horizontal tracks across the line x from y0 to y1, on the signal
# layers, less the tracks that a macro's obstruction covers there (M1 to
# M4 over an SRAM, M1 to M6 over a tile). M5 to M7 over an SRAM count.
proc free_tracks {x y0 y1} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set total 0
    foreach name {M2 M4 M6} {
        set layer [$tech findLayer $name]
        set level [$layer getRoutingLevel]
        set pitch [$layer getPitch]
        set covered 0
        set spans {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} continue
            set top [expr {[$master getName] eq "dpd_lane" ? 6 : 4}]
            if {$level > $top} continue
            set box [$inst getBBox]
            if {[$box xMin] >= $x || [$box xMax] <= $x} continue
            set low  [expr {max($y0, [$box yMin])}]
            set high [expr {min($y1, [$box yMax])}]
            if {$high > $low} {
                set covered [expr {$covered + $high - $low}]
            }
        }
        incr total [expr {int(($y1 - $y0 - $covered) / $pitch)}]
    }
    return $total
}

proc report_cut {name x y0 y1} {
    set nets [llength [spine_cut::crossing_nets [list 0 $y0 0 $y1] $x]]
    set tracks [free_tracks $x $y0 $y1]
    puts [format "variant cut %-12s at x %7.2f um: %4d nets, %5d free horizontal tracks, %.1f%%" \
        $name [expr {$x / double($::dbu)}] $nets $tracks [expr {100.0 * $nets / $tracks}]]
}

set core  [$block getCoreArea]
set spine [spine_cut::spine_box]
lassign $spine spine_west spine_south spine_east spine_north
report_cut spine_centre [spine_cut::centre_x $spine] $spine_south $spine_north
lassign [spine_cut::widest_cut $spine] widest widest_x
puts [format "variant cut widest spine cut: %d nets at x %.2f um" $widest [expr {$widest_x / double($dbu)}]]

# Each SRAM column at its middle, over the core's height.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_macro} continue
    set box [$inst getBBox]
    dict set columns [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
foreach x [lsort -integer [dict keys $columns]] {
    set side [expr {$x < ($spine_west + $spine_east) / 2 ? "west_column" : "east_column"}]
    report_cut $side $x [$core yMin] [$core yMax]
}

puts [format "variant route: %s um of wire, %d tracks of overflow" $wire_length $overflow]
