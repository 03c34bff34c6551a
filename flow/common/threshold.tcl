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

# A setting of the low-power revision (grades.mk), empty when unset.
proc lp_setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# The kit's RVT views of XOR2 and XNOR2 lack the A to Y arcs at FF, so
# those never become RVT (grades.mk bars them from repair too).
proc vt_twin {master from to} {
    set name [$master getName]
    if {$to eq "R" && [regexp {^X(N)?OR2x} $name]} {
        return ""
    }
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

    slvt_rounds $margin $gain $rounds $paths
    lassign [slvt_share] slvt cells
    puts [format "threshold: SLVT on %d of %d cells (%.1f%%) for a setup margin of %s ps, setup %.1f ps" \
        $slvt $cells [expr {100.0 * $slvt / $cells}] $margin [sta::worst_slack -max]]
}

# Rounds of SLVT on the slowest cells of each path under the margin, the
# fewest whose gain covers its miss. With a limit, the rounds end before
# the count of cells made SLVT would pass it. Returns that count.
proc slvt_rounds {margin gain rounds paths {limit -1}} {
    set block [ord::get_db_block]
    set made 0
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
                    if {$inst ne "NULL" && $inst ne "" && ![$inst isDoNotTouch] && [vt_twin [$inst getMaster] L SL] ne ""} {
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
        if {$limit >= 0 && $made + [dict size $chosen] > $limit} {
            puts [format "threshold: round %d would make %d more cells SLVT, over the limit of %d" \
                $round [dict size $chosen] $limit]
            break
        }
        incr made [dict size $chosen]
        foreach inst [dict keys $chosen] {
            set twin [vt_twin [$inst getMaster] L SL]
            if {$twin ne ""} {
                $inst swapMaster $twin
            }
        }
        puts [format "threshold: round %d, %d paths under %s ps, %d cells made SLVT, setup %.1f ps" \
            $round [llength $ends] $margin [dict size $chosen] [sta::worst_slack -max]]
    }
    return $made
}

# ---------------------------------------------------------------------------
# Thresholds of the low-power revision
# ---------------------------------------------------------------------------

# Data cells whose threshold may change: no clock cell, spare, tap, filler
# or cell that dont_touch holds.
proc vt_free {inst} {
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        return 0
    }
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} [$master getName]]} {
        return 0
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$term isOutputSignal]} {
            return 0
        }
    }
    return 1
}

proc vt_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [string match spare_* [$inst getName]]} continue
        incr cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        }
    }
    format "%d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts R] [dict get $counts L] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
}

# Worst setup slack through a cell: the least over its outputs and, for a
# register, its data input too.
proc vt_slack {cell} {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "output" && [get_property $pin lib_pin_name] ne "D"} continue
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# RVT cells on the paths under the margin go back to LVT, round by round.
proc rvt_back {margin {rounds 40} {paths 5000}} {
    set block [ord::get_db_block]
    set back 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count $paths \
                      -endpoint_path_count 1]
        if {![llength $ends]} break
        set chosen [dict create]
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst ne "NULL" && $inst ne "" && [vt_twin [$inst getMaster] R L] ne ""} {
                    dict set chosen $inst 1
                }
            }
        }
        if {![dict size $chosen]} break
        foreach inst [dict keys $chosen] {
            $inst swapMaster [vt_twin [$inst getMaster] R L]
        }
        incr back [dict size $chosen]
    }
    return $back
}

# Cells start at LVT, SLVT goes to the cones that miss the margin, and
# RVT to cells whose slack stays wide: in steps from the widest slack down,
# each step swaps every LVT cell with at least that much slack above the
# margin and takes back RVT from the paths that it pushed under.
proc choose_thresholds {margin {steps {400 250 160 110 80 60 40 25 15}}} {
    set block [ord::get_db_block]
    set lowered 0
    foreach inst [$block getInsts] {
        if {![vt_free $inst]} continue
        set twin [vt_twin [$inst getMaster] SL L]
        if {$twin ne ""} {
            $inst swapMaster $twin
            incr lowered
        }
    }
    puts [format "threshold: %d SLVT cells made LVT, setup %.1f ps" $lowered [sta::worst_slack -max]]

    set slvt [slvt_rounds $margin 0.25 60 2000]
    puts [format "threshold: %d cells made SLVT for a margin of %s ps, setup %.1f ps, %s" \
        $slvt $margin [sta::worst_slack -max] [vt_counts]]

    foreach step $steps {
        set raised 0
        foreach cell [get_cells *] {
            set inst [sta::sta_to_db_inst $cell]
            if {![vt_free $inst]} continue
            set twin [vt_twin [$inst getMaster] L R]
            if {$twin eq ""} continue
            if {[vt_slack $cell] >= $margin + $step} {
                $inst swapMaster $twin
                incr raised
            }
        }
        set back [rvt_back $margin]
        puts [format "threshold: step %s ps, %d cells made RVT, %d taken back, setup %.1f ps, %s" \
            $step $raised $back [sta::worst_slack -max] [vt_counts]]
    }
}

# Smaller drives of the same cell and threshold, largest first, leaving out
# the cells that the flow does not use.
proc smaller_masters {master} {
    if {![regexp {^(.+?)x([0-9]+)(f|DC)?(_ASAP7_75t_(?:R|L|SL))$} [$master getName] -> base size kind suffix]} {
        return {}
    }
    set found {}
    foreach smaller {12 10 8 6 5 4 3 2 1} {
        if {$smaller >= $size} continue
        foreach variant [list $kind "" f DC] {
            set name ${base}x${smaller}${variant}${suffix}
            set twin [[ord::get_db] findMaster $name]
            if {$twin eq "NULL" || $twin eq ""} continue
            if {[llength [get_lib_cells -quiet $name]] == 0} continue
            set barred 0
            foreach pattern $::env(DONT_USE) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                lappend found $twin
                break
            }
        }
    }
    return $found
}

# Sizing for power: a data cell whose slack stays wide takes the next
# smaller drive, in steps from the widest slack down, and a cell on a path
# that falls under the margin gets its drive back.
proc size_down {margin {steps {200 120 80 50 30}}} {
    set block [ord::get_db_block]
    set sized [dict create]
    foreach step $steps {
        set changed {}
        foreach cell [get_cells *] {
            set inst [sta::sta_to_db_inst $cell]
            if {![vt_free $inst]} continue
            set smaller [smaller_masters [$inst getMaster]]
            if {![llength $smaller]} continue
            if {[vt_slack $cell] < $margin + $step} continue
            if {![dict exists $sized $inst]} {
                dict set sized $inst [$inst getMaster]
            }
            $inst swapMaster [lindex $smaller 0]
            lappend changed $inst
        }
        set back 0
        for {set round 1} {$round <= 40} {incr round} {
            set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
            if {![llength $ends]} break
            set restored 0
            foreach end $ends {
                foreach point [get_property $end points] {
                    set pin [get_property $point pin]
                    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                    if {$inst eq "NULL" || $inst eq "" || ![dict exists $sized $inst]} continue
                    if {[$inst getMaster] ne [dict get $sized $inst]} {
                        $inst swapMaster [dict get $sized $inst]
                        incr restored
                    }
                }
            }
            if {!$restored} break
            incr back $restored
        }
        puts [format "sizing: step %s ps, %d cells made smaller, %d given their drive back, setup %.1f ps" \
            $step [llength $changed] $back [sta::worst_slack -max]]
    }
}

# ---------------------------------------------------------------------------
# Thresholds on the routed tile
# ---------------------------------------------------------------------------

# The kit's thresholds share their layout but for the implant, so a swap
# on the routed database needs no new wiring. On extracted parasitics, a
# data cell with slack to spare goes one threshold higher (SLVT to LVT,
# then LVT to RVT), one at a time from the widest slack down, and keeps it
# if its slack, timed again after the swap, stays above the margin. A cell
# on a path that falls under the margin, or on a net over its slew or
# capacitance limit, takes its threshold back.
proc vt_relax {margin {penalty 10}} {
    set before [dict create]
    foreach {from to} {SL L L R} {
        set candidates {}
        foreach cell [get_cells *] {
            set inst [sta::sta_to_db_inst $cell]
            if {![vt_free $inst]} continue
            if {[vt_twin [$inst getMaster] $from $to] eq ""} continue
            set slack [vt_slack $cell]
            if {$slack >= $margin + $penalty} {
                lappend candidates [list $slack $cell $inst]
            }
        }
        set raised 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            lassign $candidate - cell inst
            if {[vt_slack $cell] < $margin + $penalty} continue
            set master [$inst getMaster]
            $inst swapMaster [vt_twin $master $from $to]
            if {[vt_slack $cell] < $margin} {
                $inst swapMaster $master
                continue
            }
            if {![dict exists $before $inst]} {
                dict set before $inst $master
            }
            incr raised
        }
        set back [vt_restore $before $margin]
        puts [format "relax: %s to %s, %d of %d cells, %d taken back, setup %.1f ps" \
            $from $to $raised [llength $candidates] $back [sta::worst_slack -max]]
    }
    set back [vt_restore_electrical $before]
    set changed 0
    dict for {inst master} $before {
        if {[$inst getMaster] ne $master} {
            incr changed
        }
    }
    puts [format "relax: %d cells on a higher threshold, %d taken back for slew or load, setup %.1f ps, %s" \
        $changed $back [sta::worst_slack -max] [vt_counts]]
}

proc vt_restore {before margin} {
    set block [ord::get_db_block]
    set back 0
    for {set round 1} {$round <= 40} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
        if {![llength $ends]} break
        set restored 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL" || $inst eq "" || ![dict exists $before $inst]} continue
                if {[$inst getMaster] ne [dict get $before $inst]} {
                    $inst swapMaster [dict get $before $inst]
                    incr restored
                }
            }
        }
        if {!$restored} break
        incr back $restored
    }
    return $back
}

# Drivers of nets over their slew or capacitance limit, and the cells that
# such a net feeds, take back their threshold.
proc vt_restore_electrical {before} {
    set back 0
    for {set round 1} {$round <= 10} {incr round} {
        utl::redirectStringBegin
        report_check_types -max_slew -max_capacitance -violators
        set text [utl::redirectStringEnd]
        set restored 0
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach other [get_pins -quiet -of_objects $net] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $other]]
                if {[dict exists $before $inst] && [$inst getMaster] ne [dict get $before $inst]} {
                    $inst swapMaster [dict get $before $inst]
                    incr restored
                }
            }
        }
        if {!$restored} break
        incr back $restored
    }
    return $back
}
