# ---------------------------------------------------------------------------
# spine_cut.tcl : nets across the spine's centre and gcell use
# ---------------------------------------------------------------------------

namespace eval spine_cut {
    variable buffer_pattern {^(BUF|INV|HB)}
}

# The H-tree root of the clock trunk stands at the mean x of the tiles'
# clk_dsp pins, between the two middle tile columns. Returns it in um.
proc spine_centre_x {} {
    set block [ord::get_db_block]
    set xs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dpd_lane"} continue
        set box [[$inst findITerm clk_dsp] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / [$block getDbUnitsPerMicron]}
}

# The spine: the core between the two tile rows, from the west edge of the
# tiles to their east edge, in database units.
proc spine_cut::spine_box {} {
    set block [ord::get_db_block]
    set north_row {}
    set south_row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dpd_lane"} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            lappend north_row $box
        } else {
            lappend south_row $box
        }
    }
    set west  [tcl::mathfunc::min {*}[lmap box [concat $north_row $south_row] { $box xMin }]]
    set east  [tcl::mathfunc::max {*}[lmap box [concat $north_row $south_row] { $box xMax }]]
    set south [tcl::mathfunc::max {*}[lmap box $south_row { $box yMax }]]
    set north [tcl::mathfunc::min {*}[lmap box $north_row { $box yMin }]]
    list $west $south $east $north
}

# The H-tree root of the clock trunk, where the spine's wires meet the
# trunk, or the middle of the spine where no trunk stands yet.
proc spine_cut::centre_x {box} {
    set inst [[ord::get_db_block] findInst clock_trunk_centre]
    if {$inst ne "NULL"} {
        set cell [$inst getBBox]
        return [expr {([$cell xMin] + [$cell xMax]) / 2}]
    }
    lassign $box west south east north
    expr {($west + $east) / 2}
}

proc spine_cut::is_buffer {inst} {
    variable buffer_pattern
    regexp $buffer_pattern [[$inst getMaster] getName]
}

proc spine_cut::is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set term [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && $term in {clk clk_dsp}} {
            return 1
        }
        if {$term in {CLK GCLK}} {
            return 1
        }
    }
    return 0
}

# The far ends of a net: the pins that it reaches through buffers and
# inverters in both directions, as {instance pin} pairs, with ports as
# {PORT name}.
proc spine_cut::net_ends {net {seen {}}} {
    set ends {}
    foreach bterm [$net getBTerms] {
        lappend ends [list PORT [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
            lappend ends [list [$inst getName] [[$iterm getMTerm] getName]]
            continue
        }
        foreach other [$inst getITerms] {
            if {$other eq $iterm || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
            set next [$other getNet]
            if {$next eq "NULL" || $next in $seen || [is_clock_net $next]} continue
            lappend seen $next
            foreach end [net_ends $next [concat $seen $net]] {
                lappend ends $end
            }
        }
    }
    lsort -unique $ends
}

# Nets one level of logic away: those of the other pins of every plain
# gate on the given nets.
proc spine_cut::logic_neighbours {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
                if {[is_clock_net $next]} continue
                lappend found $next
            }
        }
    }
    lsort -unique $found
}

# The kind of a net by its far ends, in the order of the list below. A
# scan flop's output feeds the next flop's scan input as well as its own
# loads, so scan inputs and enables count only where nothing else is
# reached. A net between gates takes the kind of the registers and pins
# that the nearest levels of logic round it reach.
proc spine_cut::kind {net} {
    if {[is_clock_net $net]} {
        return clock
    }
    set nets [list $net]
    for {set level 0} {$level < 8} {incr level} {
        set ends {}
        foreach each $nets {
            foreach end [net_ends $each [list $each]] {
                lappend ends [join $end /]
            }
        }
        set functional [lsearch -all -inline -not -regexp $ends {/(SI|SE)$|^PORT/scan_|^u_lane[0-9]/scan_}]
        if {$level == 0 && [llength $functional] <= 1} {
            return scan
        }
        set names [join $functional " "]
        foreach {kind pattern} {
            neighbours     {u_lane[0-9]/nb_}
            samples        {u_lane[0-9]/x_in}
            results        {u_lane[0-9]/y_out|u_output\.|PORT/out_}
            coefficients   {u_lane[0-9]/coef_in|u_broadcast\.|u_coef_bank\.|u_swap\.}
            advance        {u_lane[0-9]/adv_in|u_advance\.|/ENA\M}
            apb_and_sram   {u_apb\.|u_dsp_regs\.|u_capture\.|PORT/apb_|/rd_out}
            samples_in     {u_feeder\.|PORT/in_|PORT/tx_on}
        } {
            if {[regexp $pattern $names]} {
                return $kind
            }
        }
        set nets [logic_neighbours $nets]
    }
    return other
}

# Nets whose global route guides cross the line x = centre inside the spine
# on a horizontal layer, with the kind of each.
proc spine_cut::crossing_nets {box centre} {
    lassign $box west south east north
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set crosses 0
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getDirection] ne "HORIZONTAL"} continue
            set shape [$guide getBox]
            if {[$shape xMin] < $centre && [$shape xMax] > $centre
                && [$shape yMax] > $south && [$shape yMin] < $north} {
                set crosses 1
                break
            }
        }
        if {$crosses} {
            lappend found $net
        }
    }
    return $found
}

# The widest span cut across the spine: at each gcell boundary in x, the
# nets whose horizontal guides in the spine reach both sides of it, whether
# or not one guide crosses it. It bounds the cut from above. Returns the
# count and the x in database units.
proc spine_cut::widest_cut {box} {
    lassign $box west south east north
    set grid  [[ord::get_db_block] getGCellGrid]
    set edges [lmap x [$grid getGridX] {
        if {$x <= $west || $x >= $east} continue
        set x
    }]
    set counts [lrepeat [llength $edges] 0]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set low  Inf
        set high -Inf
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} continue
            set shape [$guide getBox]
            if {[$shape yMax] <= $south || [$shape yMin] >= $north} continue
            set low  [expr {min($low, [$shape xMin])}]
            set high [expr {max($high, [$shape xMax])}]
        }
        if {$low == Inf} continue
        set index 0
        foreach x $edges {
            if {$x > $low && $x < $high} {
                lset counts $index [expr {[lindex $counts $index] + 1}]
            }
            incr index
        }
    }
    set widest 0
    set where  0
    foreach x $edges count $counts {
        if {$count > $widest} {
            set widest $count
            set where  $x
        }
    }
    list $widest $where
}

# For a clock net: its driver and the spread of its sinks in x.
proc spine_cut::clock_reason {net} {
    set driver "?"
    set xs {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver [$inst getName]
            continue
        }
        lassign [$inst getOrigin] x y
        lappend xs $x
        lappend sinks [$inst getName]
    }
    set module [lindex [split [lindex $sinks 0] .] 0]
    list $driver [llength $sinks] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $module
}

# Use of each horizontal layer's gcells in the spine: wires over the tracks
# that the global route may use there. The router keeps each gcell's
# capacity and usage, the usage holding the blocked tracks and the share
# of the layer adjustment, so those are found from a copy routed with no
# signal nets and taken off both. A gcell column is the cut at one gcell's
# x across the whole spine.
proc spine_cut::gcell_use {box reserved_file} {
    lassign $box west south east north
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set tech  [[ord::get_db] getTech]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]

    set reserved {}
    set file [open $reserved_file]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line layer i j value
        dict set reserved $layer,$i,$j $value
    }
    close $file

    set result {}
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] < 2 || [$layer getDirection] ne "HORIZONTAL"} continue
        set name [$layer getName]
        if {![dict exists $reserved $name,0,0]} continue
        set worst_cell {0.0 0 0}
        set worst_column {0.0 0 0 0}
        set full 0
        set cells 0
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set x [lindex $xs $i]
            if {$x < $west || [lindex $xs [expr {$i + 1}]] > $east} continue
            set wires 0.0
            set tracks 0.0
            for {set j 0} {$j < [llength $ys] - 1} {incr j} {
                set y [lindex $ys $j]
                if {$y < $south || [lindex $ys [expr {$j + 1}]] > $north} continue
                set free [expr {[$grid getCapacity $layer $i $j] - [dict get $reserved $name,$i,$j]}]
                if {$free <= 0} continue
                set used [expr {[$grid getUsage $layer $i $j] - [dict get $reserved $name,$i,$j]}]
                set use [expr {$used / $free}]
                incr cells
                if {$use >= 1.0} {
                    incr full
                }
                if {$use > [lindex $worst_cell 0]} {
                    set worst_cell [list $use $x $y]
                }
                set wires [expr {$wires + $used}]
                set tracks [expr {$tracks + $free}]
            }
            if {$tracks > 0 && $wires / $tracks > [lindex $worst_column 0]} {
                set worst_column [list [expr {$wires / $tracks}] $x $wires $tracks]
            }
        }
        if {!$cells} continue
        dict set result $name [list $worst_column $worst_cell $full $cells]
    }
    return $result
}

# Writes the reserved tracks of every gcell on the horizontal layers to
# file: a global route of the loaded design with its signal nets removed.
# It leaves the loaded design without its nets, so it runs in a session
# of its own.
proc spine_cut::write_reserved {file_name adjustment} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
    set_global_routing_layer_adjustment $::signal_layers $adjustment
    global_route -allow_congestion
    set grid [$block getGCellGrid]
    set xs   [$grid getGridX]
    set ys   [$grid getGridY]
    set file [open $file_name w]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getRoutingLevel] < 2 || [$layer getDirection] ne "HORIZONTAL"} continue
        for {set i 0} {$i < [llength $xs]} {incr i} {
            for {set j 0} {$j < [llength $ys]} {incr j} {
                puts $file "[$layer getName] $i $j [$grid getUsage $layer $i $j]"
            }
        }
    }
    close $file
}

# The cut by kind, the clock nets with their reasons, and the gcell use,
# written to STAGE_spine.txt and printed.
proc spine_cut::report {stage reserved_file} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set box    [spine_box]
    set centre [centre_x $box]
    set nets   [crossing_nets $box $centre]

    set counts {}
    set clock_lines {}
    foreach net $nets {
        set kind [kind $net]
        dict incr counts $kind
        if {$kind eq "clock"} {
            lassign [clock_reason $net] driver sinks x_min x_max module
            lappend clock_lines [format "  %-40s %-34s %4d sinks from x %7.2f to %7.2f um, %s" \
                [$net getName] $driver $sinks [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] $module]
        }
    }

    lassign $box west south east north
    set lines {}
    lappend lines [format "%s spine: %.2f to %.2f um wide, %.2f to %.2f um high, centre at x %.2f um" \
        $stage [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
        [expr {double($south) / $dbu}] [expr {double($north) / $dbu}] [expr {double($centre) / $dbu}]]
    lappend lines [format "%s spine cut: %d nets" $stage [llength $nets]]
    lassign [widest_cut $box] widest widest_x
    lappend lines [format "%s spine widest span cut: %d nets at x %.2f um" $stage $widest [expr {double($widest_x) / $dbu}]]
    foreach kind {samples neighbours results coefficients apb_and_sram advance scan samples_in clock other} {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        lappend lines [format "%s spine cut: %-14s %5d" $stage $kind $count]
    }
    dict for {layer figures} [gcell_use $box $reserved_file] {
        lassign $figures column cell full cells
        lassign $column column_use column_x wires tracks
        lassign $cell cell_use cell_x cell_y
        lappend lines [format "%s spine use %s: worst gcell column %.1f%% at x %.2f um (%.0f of %.0f tracks), worst gcell %.1f%% at (%.2f, %.2f) um, %d of %d gcells full" \
            $stage $layer [expr {100.0 * $column_use}] [expr {double($column_x) / $dbu}] $wires $tracks \
            [expr {100.0 * $cell_use}] [expr {double($cell_x) / $dbu}] [expr {double($cell_y) / $dbu}] $full $cells]
    }
    set overflow [overflow_lines $stage [overflow_gcells $::build_dir/reports/route_congestion.rpt \
        $::build_dir/logs/route.log]]
    set lines [concat $lines $overflow]
    lappend lines "$stage spine clock nets across the centre:"
    set lines [concat $lines [lsort $clock_lines]]

    set file [open $::build_dir/reports/${stage}_spine.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join [lrange $lines 0 [expr {[llength $lines] - [llength $clock_lines] - 2}]] \n]
}

# ---------------------------------------------------------------------------
# Gcells over the adjusted capacity
# ---------------------------------------------------------------------------

# The router's congestion report as a list of {layer capacity usage box
# nets}, box in um. The router writes no report when nothing overflows, so
# a missing report counts only where the route log states no overflow.
proc spine_cut::overflow_gcells {report_file route_log} {
    if {![file exists $report_file]} {
        set file [open $route_log]
        set text [read $file]
        close $file
        if {![regexp -line {^route_global: overflow 0 tracks over the adjusted capacity, 0 gcell edges short of tracks$} $text]} {
            flow_fail "$report_file is missing and $route_log states no clean global route"
        }
        return {}
    }
    set file [open $report_file]
    set text [read $file]
    close $file
    set gcells {}
    foreach entry [lrange [split $text \n] 0 end] {
        if {[regexp {^violation type: (\S+)} $entry -> direction]} {
            set nets {}
            continue
        }
        if {[regexp {^\s*srcs: (.*)$} $entry -> names]} {
            set nets [lmap name $names { string range $name 4 end }]
            continue
        }
        if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $entry -> capacity usage]} {
            continue
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x0 y0 x1 y1]} {
            lappend gcells [list $direction $capacity $usage [list $x0 $y0 $x1 $y1] $nets]
        }
    }
    if {[string length [string trim $text]] && ![llength $gcells]} {
        flow_fail "$report_file could not be read"
    }
    return $gcells
}

# Each net of a gcell over capacity: its kind, its driver, its sinks, and
# the pins nearest the gcell, which are those the net turns to there. A
# pin inside the gcell is marked.
proc spine_cut::overflow_lines {stage gcells} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set lines [list [format "%s overflow gcells: %d" $stage [llength $gcells]]]
    foreach gcell $gcells {
        lassign $gcell direction capacity usage box names
        lassign $box x0 y0 x1 y1
        set centre_x [expr {($x0 + $x1) / 2.0}]
        set centre_y [expr {($y0 + $y1) / 2.0}]
        set inside 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] / double($dbu) >= $x0 && [$pin xMin] / double($dbu) <= $x1
                    && [$pin yMax] / double($dbu) >= $y0 && [$pin yMin] / double($dbu) <= $y1} {
                    incr inside
                }
            }
        }
        lappend lines [format "%s overflow gcell (%.2f, %.2f) to (%.2f, %.2f) um, %s, usage %d of %d, %d macro pins inside" \
            $stage $x0 $y0 $x1 $y1 $direction $usage $capacity $inside]
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                flow_fail "net $name of the congestion report is not in the design"
            }
            set driver "?"
            set pins {}
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set driver "PORT/[$bterm getName]"
                }
                set shape [lindex [$bterm getBPins] 0]
                set pin [$shape getBBox]
                lappend pins [list PORT/[$bterm getName] [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] \
                    [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
            }
            foreach iterm [$net getITerms] {
                set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[$iterm isOutputSignal]} {
                    set driver "$label ([[[$iterm getInst] getMaster] getName])"
                }
                set pin [$iterm getBBox]
                lappend pins [list $label [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] \
                    [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
            }
            set nearest [lsort -real -index 0 [lmap pin $pins {
                lassign $pin label x y
                list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $label $x $y
            }]]
            set turns [lmap pin [lrange $nearest 0 1] {
                lassign $pin distance label x y
                set mark [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 ? " inside" : ""}]
                format "%s at (%.2f, %.2f) %.1f um%s" $label $x $y $distance $mark
            }]
            lappend lines [format "  %-14s %-22s driver %s, %d sinks, nearest %s" \
                [kind $net] $name $driver [expr {[llength $pins] - 1}] [join $turns "; "]]
        }
    }
    return $lines
}
