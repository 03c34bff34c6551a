# ---------------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only changes
# ---------------------------------------------------------------------------

# One group, in the order in which its cells stand in a row. Every input
# is tied to the group's tie-low cell and every output is left open.
set spare_group {
    tie     TIELOx1
    nand2_0 NAND2x1
    nand2_1 NAND2x1
    nor2_0  NOR2x1
    nor2_1  NOR2x1
    inv_0   INVx1
    inv_1   INVx1
    aoi21   AOI21x1
    oai21   OAI21x1
    xor2    XOR2x1
    buf     BUFx2
}

# The main threshold voltage of both levels.
set spare_flavour _ASAP7_75t_L

proc spare_masters {} {
    set db [ord::get_db]
    set masters {}
    foreach {role cell} $::spare_group {
        set master [$db findMaster $cell$::spare_flavour]
        if {$master eq "NULL"} {
            flow_fail "spare cell $cell$::spare_flavour is not in the library"
        }
        lappend masters $role $master
    }
    return $masters
}

proc spare_width {} {
    set width 0
    foreach {role master} [spare_masters] {
        incr width [$master getWidth]
    }
    return $width
}

# Instances that a group may not overlap: every one already fixed in place,
# such as taps, macros, the register-access cells and earlier groups.
proc fixed_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# The first free span of a group's width in row, searched from x outwards
# in whole sites. Returns the span's west end, or an empty string.
proc free_span {row x width boxes} {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0   [$box xMin]
    set x1   [expr {[$box xMax] - $width}]
    set base [expr {$x0 + $site * round(double($x - $width / 2 - $x0) / $site)}]
    set reach [expr {($x1 - $x0) / $site + 1}]
    for {set step 0} {$step <= $reach} {incr step} {
        foreach candidate [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
            if {$candidate < $x0 || $candidate > $x1} continue
            if {![overlaps $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax] $boxes]} {
                return $candidate
            }
        }
    }
    return ""
}

# Creates group number index with its west end at x in row, fixed and
# kept from repair and removal.
proc place_spare_group {index row x} {
    set block [ord::get_db_block]
    set prefix [format "spare_%02d" $index]
    set low [odb::dbNet_create $block ${prefix}_low]
    set y [[$row getBBox] yMin]
    set orientation [$row getOrient]
    set names {}
    foreach {role master} [spare_masters] {
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orientation
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$role eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $low
            } elseif {$role ne "tie" && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            }
        }
        lappend names ${prefix}_$role
    }
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets ${prefix}_low]
}

# Row that holds the point x y, or an empty string.
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return ""
}

# Groups on a grid of the given pitch over the core: the core is cut into
# equal cells no wider or taller than the pitch, and a group stands at the
# middle of each cell that falls on a row, in the nearest free span of
# that row. A point on a macro, a halo or a blockage gets no group, so the
# groups follow the standard-cell area. Returns the number of groups.
proc insert_spare_grid {pitch_um {first 0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set width [spare_width]
    set columns [expr {int(ceil(double([$core dx]) / ($pitch_um * $dbu) - 1e-6))}]
    set rows    [expr {int(ceil(double([$core dy]) / ($pitch_um * $dbu) - 1e-6))}]
    set index $first
    set dropped 0
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {round([$core xMin] + ($i + 0.5) * [$core dx] / $columns)}]
            set y [expr {round([$core yMin] + ($j + 0.5) * [$core dy] / $rows)}]
            set row [row_at $x $y]
            set boxes [fixed_boxes]
            if {$row eq "" || [overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $boxes]} {
                incr dropped
                continue
            }
            set span [free_span $row $x $width $boxes]
            if {$span eq "" || abs($span + $width / 2 - $x) > $pitch_um * $dbu / 4} {
                incr dropped
                continue
            }
            place_spare_group $index $row $span
            incr index
        }
    }
    puts [format "spares: grid of %d x %d at %.1f x %.1f um, %d groups, %d points off the rows" \
        $columns $rows [expr {double([$core dx]) / $columns / $dbu}] [expr {double([$core dy]) / $rows / $dbu}] \
        [expr {$index - $first}] $dropped]
    return [expr {$index - $first}]
}

# One group within the window of the fixed instances whose names match
# pattern, in the row nearest its middle that has a free span. The window
# must have been given room for it.
proc insert_spare_near {pattern index} {
    set block [ord::get_db_block]
    set insts [lmap inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
        set inst
    }]
    if {![llength $insts]} {
        flow_fail "no instance matches $pattern for its spare group"
    }
    set x0 [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] yMax }]]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set width [spare_width]
    set boxes [fixed_boxes]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
        if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
        lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $candidates] {
        set row [lindex $entry 1]
        set span [free_span $row $x $width $boxes]
        if {$span eq "" || $span < $x0 || $span + $width > $x1} continue
        place_spare_group $index $row $span
        puts [format "spares: group %d at %.2f %.2f um, among the cells of %s" $index \
            [expr {double($span) / [$block getDbUnitsPerMicron]}] \
            [expr {double([[$row getBBox] yMin]) / [$block getDbUnitsPerMicron]}] $pattern]
        return
    }
    flow_fail "no free span for a spare group within the cells of $pattern"
}
