# ---------------------------------------------------------------------------
# threshold.tcl : SLVT only on the cones that need it
# ---------------------------------------------------------------------------

# Synthesis for a shorter period maps a large share of cells to SLVT, far
# beyond the cones that set the clock (41.5% of the 1.2 GHz tile's cells,
# against the 32% that the whole hierarchy may hold). An SLVT cell has the
# footprint of its LVT twin, so the threshold can be chosen again after
# placement at no cost in area: every SLVT cell but the spares becomes its
# LVT twin, and then, round by round, each path that misses the margin
# (in ps) gets SLVT on its slowest cells, the fewest whose gain covers its
# miss. A cell is taken to gain a quarter of its delay. Clock cells are
# left alone; the clock tree comes later.

proc vt_twin {master from to} {
    set name [$master getName]
    if {![regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" twin]} {
        return ""
    }
    set found [[ord::get_db] findMaster $twin]
    if {$found eq "NULL" || $found eq ""} {
        flow_fail "$name has no twin $twin"
    }
    return $found
}

proc slvt_share {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match TAPCELL* $name] || [string match spare_* [$inst getName]]} continue
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    list $slvt $cells
}

proc slvt_on_cones {margin {gain 0.25} {rounds 60} {paths 2000}} {
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set twin [vt_twin [$inst getMaster] SL L]
        if {$twin ne ""} {
            $inst swapMaster $twin
            incr swapped
        }
    }
    puts [format "threshold: %d SLVT cells made LVT, setup %.1f ps" $swapped [sta::worst_slack -max]]

    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count $paths \
                      -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} break
        set chosen [dict create]
        foreach end $ends {
            set need [expr {$margin - [get_property $end slack]}]
            set stages {}
            set previous ""
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                    if {$inst ne "NULL" && $inst ne "" && [vt_twin [$inst getMaster] L SL] ne ""} {
                        lappend stages [list [expr {$arrival - $previous}] $inst]
                    }
                }
                set previous $arrival
            }
            set covered 0.0
            foreach stage [lsort -real -decreasing -index 0 $stages] {
                if {$covered >= $need} break
                lassign $stage delay inst
                set covered [expr {$covered + $gain * $delay}]
                dict set chosen $inst 1
            }
        }
        if {![dict size $chosen]} break
        foreach inst [dict keys $chosen] {
            set twin [vt_twin [$inst getMaster] L SL]
            if {$twin ne ""} {
                $inst swapMaster $twin
            }
        }
        puts [format "threshold: round %d, %d paths under %s ps, %d cells made SLVT, setup %.1f ps" \
            $round [llength $ends] $margin [dict size $chosen] [sta::worst_slack -max]]
    }
    lassign [slvt_share] slvt cells
    puts [format "threshold: SLVT on %d of %d cells (%.1f%%) for a setup margin of %s ps, setup %.1f ps" \
        $slvt $cells [expr {100.0 * $slvt / $cells}] $margin [sta::worst_slack -max]]
}
